# Planted fault for tb/unit/tb_common.v (apply to rtl/common/rfe_handshake.v):
# the busy flag is set only on a source edge, so it lags a
# reset that the destination asserts between source edges.
s/always @(posedge src_clk or posedge src_reset_early)/always @(posedge src_clk)/
