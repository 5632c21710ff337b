{
  "top": "doppler_tracker",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_samp", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_tune", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_samp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false},
    {"port": "rst_tune_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/doppler_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
