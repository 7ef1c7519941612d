# =============================================================================
# stream.tcl            GDS of nikau_cle, streamed by KLayout
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The platform's technology with this flow's LEFs. KLayout takes their paths
# from the DEF's folder: from anywhere else the GDS loses its vias, with only
# a warning.
set tech_file [file join $build_dir klayout.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform_dir KLayout asap7.lyt] \
  --output $tech_file \
  --reference-dir $build_dir \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs

# The cells stay instances of the kit's layouts; the SRAMs have none and
# stay empty
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) [join [lmap master $macro_masters {format {^%s$} $master}] |]

set log [file join $build_dir logs 6_final_stream.log]
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=[file join $build_dir 6_final.def] \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=[file join $build_dir 6_final.gds] \
  -rd tech_file=$tech_file \
  -rm [file join $::env(FLOW_HOME) util def2stream.py] >& $log

set channel [open $log]
set text [read $channel]
close $channel
# Two warnings are expected: the SRAMs have no layout, and KLayout reads the
# DEF's 1000 units per micron into the kit's grid of 4000
set unexpected [lsearch -all -inline -regexp -not [split $text "\n"] \
                  {LEF Cell 'fakeram_[0-9x]+' ignored|DEF UNITS does not match reader DBU}]
if {[regexp -line {^\[ERROR\].*$} $text line] ||
    [regexp -line {^.*[Ww]arning.*$} [join $unexpected "\n"] line]} {
  puts $text
  error "stream: $line"
}
puts "stream: [file join $build_dir 6_final.gds] written"
