# target: rtl/mem/rfe_hyperram_ctrl.v
# Controller mutant: a part with the wrong ID is calibrated and taken as ready.
s/configuring     <= id_match;/configuring     <= 1'b1;/
s/calibrating     <= id_match;/calibrating     <= 1'b1;/
s/sweeping        <= id_match;/sweeping        <= 1'b1;/
s/fault           <= ~id_match;/fault           <= 1'b0;/
s/state           <= id_match ? ST_SELECT : ST_FAULT;/state           <= ST_SELECT;/
