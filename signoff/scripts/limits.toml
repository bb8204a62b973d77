# limits of the own sign-off scripts

slvt_share_max = 0.25

[clock_tree]
skew_share_max = 0.05
insertion_share_max = 0.40
corners = ["SS", "FF"]

[port_registers]
fixed_ps = 200.0
wire_ps_per_um = 0.70
wire_share = 0.5
skip = ["clk", "hclk", "sns_clk", "rst_n", "hresetn", "sns_rst_n", "scan_*"]

[sensor]
ir_drop_share_max = 0.01
