# the shift mode's clock, for hold repair
# In shift, one scan clock drives both clock ports, so that a path from an AHB register to a core
# register, which the functional mode leaves asynchronous, is timed for hold across the difference of
# the two trees (the AHB tree reaches its registers about 2.5 ns before the core tree at the slow
# corner). The liberty's scan flops time D even while scan_en selects SCD, so sign-off's shift mode
# reports those paths: the second full pass missed hold by 2.53 ns on 64 of them (u_regs.access_data to
# u_init.pin_data). The scan clock is added beside the functional clocks, exclusive of them, so that one
# hold repair serves both modes. Reset pins are left out: in shift the reset synchronisers are bypassed
# (test_mode is 1), while the flow holds test_mode at 0.
create_clock -name clk_scan -period 40.0 -add [get_ports {clk hclk}]
set_clock_uncertainty -setup 1.20 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
set_propagated_clock [get_clocks clk_scan]
set_clock_groups -physically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_core clk_ahb}]
set_false_path -hold -from [get_clocks clk_scan] -to [all_registers -async_pins]
