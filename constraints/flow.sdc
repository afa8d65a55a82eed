source constraints/hdr_on.sdc

# SCAN ENABLE
# The flow times shift and function together: scan enable is set free
# again, so that hold repair sees the paths into the scan inputs.
unset_case_analysis [get_ports scan_en]

# Scan enable changes only between shift and capture, at the 25 MHz test
# clock, so its paths have six pix_clk periods. Held to one, they would
# drag its tree and the clock gates' test enables into setup repair.
# Sign-off's scan_shift mode times that change at the test clock with the
# tester's 16 ns outside the block, which checks these two exceptions.
set_multicycle_path 6 -setup -from [get_ports scan_en] -to [get_clocks pix_clk]
set_multicycle_path 5 -hold -from [get_ports scan_en] -to [get_clocks pix_clk]

# Scan enable is timed against pix_clk, whose 6.06 ns no longer divides
# pm_clk's 40 ns, so its paths into the pm_clk registers would be held to
# the closest pair of edges (under 0.1 ns). It changes only between shift
# and capture, which sign-off's scan_shift mode times with both clocks at
# 40 ns; the flow keeps the hold check for repair.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pm_clk]
