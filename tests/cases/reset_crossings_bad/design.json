{
  "top": "crossing",
  "files": ["tests/cases/reset_crossings_bad/crossing.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 10.0},
    {"port": "clk_b", "period_ns": 40.0}
  ],
  "reset": {"port": "rst_a_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_b_n", "active": "low", "sync": false}]
}
