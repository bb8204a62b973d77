{
  "clocks": [{"port": "clk", "period_ns": 1.0}, {"port": "hclk", "period_ns": 4.0}],
  "reset": {"port": "rst_n", "active": "low"},
  "more_resets": [{"port": "hresetn", "active": "low"}]
}
