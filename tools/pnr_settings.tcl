# laypnr's own settings, read after the constraints in every timed stage

# Repairs and reports aim at sign-off's reading of the timing, which ran
# 0.2 to 0.3 ns below the router's own at the slow corner.
set_signoff_aim

# The core has room (about 70% of the free area is cells), and repair
# stopped short of the margins at the default price of period in area.
set_opt_config -area_per_period 15
