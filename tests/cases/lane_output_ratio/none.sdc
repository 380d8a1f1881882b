set_timing_derate -early 0.95
