# Port budgets of the ECO: the link neighbor's final figures for the lane
# inputs and the readout outputs. Listed ahead of the locked limits, so these
# entries bind first. The handshakes in the other direction (laneN_ready out,
# readout_ready in) keep the locked budget.

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 6.9]

[[timing.port]]
name = ["readout*"]
modes = ["func"]
output_ns = [0.0, 6.9]
