// ============================================================================
// lint.vlt : Verilator lint waivers
// ============================================================================
`verilator_config

// vendor blackboxes, read in place
lint_off -file "*/yosys/ecp5/cells_bb.v"

// open primitive and register-file outputs are deliberate
lint_off -rule PINCONNECTEMPTY

// ADC band: BAND names the instance only, the upper start-record bits are
// reserved, and the elastic buffer needs only the cycle phase of dp_count
lint_off -rule UNUSEDPARAM  -file "*rtl/adc/rfe_adc_band.v" -match "*BAND*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/adc/rfe_adc_band.v" -match "*cfg_start*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/adc/rfe_adc_capture.v" -match "*left_point*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/adc/rfe_adc_elastic.v" -match "*dp_count*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/adc/rfe_adc_elastic.v" -match "*record_value*"

// AGC: the rounded window's top bit is unused, because the test for the
// largest window reads the window itself
lint_off -rule UNUSEDSIGNAL -file "*rtl/dsp/rfe_agc.v" -match "*window_rounded*"

// power-up values of registers that take no reset
lint_off -rule PROCASSINIT -file "*rtl/io/hyperram_io.v" -match "*_fall*"
lint_off -rule PROCASSINIT -file "*rtl/link/rfe_link_framer.v" -match "*rst_local*"
