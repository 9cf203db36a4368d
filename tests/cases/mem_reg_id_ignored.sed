# target: rtl/mem/rfe_hyperram_ctrl.v
# Controller mutant: a part with the wrong ID is taken as ready after its calibration.
s/ready           <= id_match;/ready           <= 1'b1;/
s/fault           <= ~id_match;/fault           <= 1'b0;/
s/state           <= id_match ? ST_IDLE : ST_FAULT;/state           <= ST_IDLE;/
