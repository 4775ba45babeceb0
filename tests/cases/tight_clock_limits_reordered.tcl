set clock_insertion_limit 1.0
set clock_skew_limit 0.1
set_max_transition -clock_path 0.05 [all_clocks]
