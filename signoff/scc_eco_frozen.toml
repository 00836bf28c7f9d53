# written by make eco-frozen (scripts/eco_frozen.py) from the cells that the ECO's change stage removed
# start: release 1.1's routed database before fill, as the ECO's start stage writes it
[frozen]
start = "build/scc_eco/start/scc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_097815_",
  "_099034_",
  "_099036_",
  "_099039_",
  "_099043_",
  "_099045_",
  "_099047_",
  "_099049_",
  "_099050_",
  "_099052_",
  "_099053_",
  "_099055_",
  "_099056_",
  "_099057_",
  "_099058_",
  "_099059_",
  "_099060_",
  "_099062_",
  "_099064_",
  "_099065_",
  "_099067_",
  "_099068_",
  "_099069_",
  "_099070_",
  "_099071_",
  "_099072_",
  "_099073_",
  "_099074_",
  "_099075_",
  "_099076_",
  "_099079_",
  "_099080_",
  "_099081_",
  "_099082_",
  "_099083_",
  "_099084_",
  "_099085_",
  "_099086_",
  "_099087_",
  "_099088_",
  "_099089_",
  "_099090_",
  "_099091_",
  "_099092_",
  "_099093_",
  "_099094_",
  "_099095_",
  "_099096_",
  "_099097_",
  "_099098_",
  "_099099_",
  "_099100_",
  "_099101_",
  "_099102_",
  "_099103_",
  "_099104_",
  "_099105_",
  "_099106_",
  "_099107_",
  "_099108_",
  "_099109_",
  "_099110_",
  "_099111_",
  "_099112_",
  "_099113_",
  "_099114_",
  "_099115_",
  "_099116_",
  "_099117_",
  "_099118_",
  "_099119_",
  "_099120_",
  "_099121_",
  "_099122_",
  "_099123_",
  "_099124_",
  "_099125_",
  "_099126_",
  "_099127_",
  "_099128_",
  "_099129_",
  "_099130_",
  "_099131_",
  "_099132_",
  "_099133_",
  "_099134_",
  "_099135_",
  "_099136_",
  "_099137_",
  "_099138_",
  "_099139_",
  "_099140_",
  "_099141_",
  "_099142_",
  "_099143_",
  "_146093_",
  "_146094_",
  "_146095_",
  "load_slew23050",
  "rebuffer18659",
  "rebuffer18660",
  "rebuffer18661",
  "rebuffer18662",
  "rebuffer18663",
  "rebuffer2363",
  "rebuffer2364",
  "rebuffer5979",
  "remap25854",
]
reason = "dead logic of release 1.1's register read path, whose registers take new fan-in cones, and nothing else reads it"
