# Core clock insertion limit that no tree meets

set clock_insertion_limit 1.0
