# Additions to the functional constraints for the timing models

# Reset synchronizers
# rst_n and hresetn reach clk only at the first two flops of their reset synchronizers, and
# sign-off bounds those paths with set_max_delay -ignore_clock_latency. The model cannot hold
# the bounds. It writes the flops' recovery and removal checks as setup and hold arcs against
# clk, with the clock latency credited (2 ns optimistic for rst_n at the slow corner), and a chip
# timer would then check an asynchronous release against clk. The checks are left out of the
# model, and the bounds stay met inside the macro.
set_disable_timing -from CLK -to RESET_B \
    [get_cells -of_objects [get_pins {u_core_reset.u_sync.*/RESET_B u_cdc_event.u_fabric_reset_sync.u_sync.*/RESET_B}]]
