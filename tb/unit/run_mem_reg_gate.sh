#!/usr/bin/env bash
# ============================================================================
# run_mem_reg_gate.sh : capture and register bus smoke test on netlists
# ============================================================================
set -uo pipefail

out=build/mem/gate
cells=/usr/local/share/yosys/ecp5
mkdir -p "$out"

for model in sim/hyperram_model.v sim/spi_host_model.v; do
    if [ ! -f "$model" ]; then
        echo "run_mem_reg_gate: $model missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Netlists with the short-frame parameters of the testbench
yosys -q -l "$out/yosys.log" -p "
    read_verilog rtl/common/rfe_sync.v rtl/common/rfe_reset_sync.v rtl/common/rfe_crossing_reset.v
    read_verilog rtl/common/rfe_handshake.v rtl/common/rfe_async_fifo.v rtl/io/hyperram_io.v
    read_verilog rtl/mem/rfe_capture_input.v rtl/mem/rfe_capture_control.v
    read_verilog rtl/mem/rfe_hyperram_ctrl.v rtl/mem/rfe_capture.v
    chparam -set FRAME_LOG2 4 -set POWERUP_CYCLES 300 rfe_capture
    synth_ecp5 -top rfe_capture
    write_verilog -noattr $out/capture_netlist.v
    design -reset
    read_verilog rtl/common/rfe_sync.v rtl/reg/rfe_spi_slave.v rtl/reg/rfe_read_group.v rtl/reg/rfe_regs.v
    chparam -set FRAME_LOG2 4 rfe_regs
    synth_ecp5 -top rfe_regs
    write_verilog -noattr $out/regs_netlist.v
    design -reset
    read_verilog rtl/common/rfe_sync.v rtl/reg/rfe_spi_slave.v
    synth_ecp5 -top rfe_spi_slave
    write_verilog -noattr $out/spi_netlist.v" || { echo "0 passed, 1 failed"; exit 1; }

iverilog -g2012 -DGATE_LEVEL -DNO_INCLUDES -I"$cells" -o "$out/tb_gate.vvp" \
    tb/unit/tb_capture.v sim/hyperram_model.v sim/spi_host_model.v \
    "$out/capture_netlist.v" "$out/regs_netlist.v" "$out/spi_netlist.v" \
    "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$cells/cells_ff.vh" "$cells/cells_io.vh" \
    /usr/local/share/yosys/simcells.v rtl/common/rfe_reset_sync.v \
    -y sim/ecp5 -Y .v || { echo "0 passed, 1 failed"; exit 1; }

timeout 1800 vvp -n "$out/tb_gate.vvp" > "$out/tb_gate.log" 2>&1
tail -n 3 "$out/tb_gate.log"
if grep -q "^PASS$" "$out/tb_gate.log"; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
    exit 1
fi
