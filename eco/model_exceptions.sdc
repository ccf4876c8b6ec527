# Additions of release 1.1 to the model's own constraints

# Reset synchronizer of the configuration crossing
# rst_n also reaches hclk, at the first two flops of the crossing's own reset synchronizer,
# under the same one-period bound as the core's. Its recovery and removal checks would be
# written as arcs against hclk with the clock latency credited, so they are left out as well.
set_disable_timing -from CLK -to RESET_B \
    [get_cells -of_objects [get_pins {u_cdc_config.u_core_reset_sync.u_sync.*/RESET_B}]]
