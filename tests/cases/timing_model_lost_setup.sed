# timing_model_lost_setup.sed  Deliberately bad: a model without setup arcs
# =============================================================================

# Every setup arc becomes a combinational one, so the model has no setup
# against any clock and the timing-model check must report the first input.
s/timing_type : setup_rising;/timing_type : combinational;/
