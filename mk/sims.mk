SIMS := build/sims
CELL_VERILOG := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODELS := $(SIMS)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(SIMS)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
# Flops get a clock-to-Q delay of 1 ns, so that a flop behind a clock gate never samples
# data that changed in the same time step.
ICARUS := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
# the package first, the rest by name
SIM_RTL_NAMES := roslyn_pkg.sv $(filter-out roslyn_pkg.sv,$(notdir $(RTL_FILES)))
SCAN_CHAINS := $(FLOW)/scan_chains.txt
STITCHED := $(FLOW)/stitched.v

.PHONY: sims sim-models four-state four-state-fault scan-sim scan-sim-fault

sims: four-state four-state-fault scan-sim scan-sim-fault

sim-models:
	@$(PYTHON) tb/four_state/sram_models.py $(SIMS)/models

# Compiles and runs the four-state bench. Arguments: RTL folder, work folder.
# The bench is listed first, so its timescale also covers the RTL and the SRAM models.
define four_state_run
	@mkdir -p $(2)
	@if ! $(ICARUS) -s roslyn_eq_four_state_tb -o $(2)/sim.vvp tb/four_state/roslyn_eq_four_state_tb.sv \
		$(addprefix $(1)/,$(SIM_RTL_NAMES)) $(CELL_MODELS) $(SRAM_MODELS) > $(2)/compile.log 2>&1; then \
		grep -v "constant selects in always_" $(2)/compile.log | tail -n 20; \
		echo "$(2): Icarus did not compile the RTL"; exit 1; \
	fi
	@timeout 300 vvp -n $(2)/sim.vvp > $(2)/sim.log 2>&1 || echo "vvp stopped with status $$?" >> $(2)/sim.log
endef

four-state: sim-models
	$(call four_state_run,$(RTL_DIR),$(SIMS)/four_state)
	@grep "^FOUR_STATE" $(SIMS)/four_state/sim.log
	@if grep -q "^FOUR_STATE \(ERROR\|FAIL\)" $(SIMS)/four_state/sim.log \
		|| ! grep -q "^FOUR_STATE PASS" $(SIMS)/four_state/sim.log; then \
		echo "four-state: failed, see $(SIMS)/four_state/sim.log"; exit 1; \
	fi

# The check must reject the RTL with the reset of tap_ready's register removed.
four-state-fault: sim-models
	@rm -rf $(SIMS)/four_state_fault
	@$(PYTHON) tb/four_state/drop_reset.py $(RTL_DIR) $(SIMS)/four_state_fault/rtl \
		--file roslyn_tap_rx.sv --register tap_ready
	$(call four_state_run,$(SIMS)/four_state_fault/rtl,$(SIMS)/four_state_fault)
	@grep -m 3 "^FOUR_STATE ERROR" $(SIMS)/four_state_fault/sim.log || true
	@if grep -q "^FOUR_STATE PASS" $(SIMS)/four_state_fault/sim.log; then \
		echo "four-state-fault: the check passed a register without reset"; exit 1; \
	elif grep -q "^FOUR_STATE ERROR tap_ready unknown from cycle [0-9]* after release" $(SIMS)/four_state_fault/sim.log \
		&& grep -q "^FOUR_STATE FAIL" $(SIMS)/four_state_fault/sim.log; then \
		echo "four-state-fault: the unknown tap_ready was rejected"; \
	else \
		tail -n 20 $(SIMS)/four_state_fault/sim.log; \
		echo "four-state-fault: the check failed for another reason"; exit 1; \
	fi

# Compiles and runs the scan shift bench. Arguments: netlist, work folder.
define scan_run
	@mkdir -p $(2)
	@$(PYTHON) tb/scan/chain_lengths.py $(SCAN_CHAINS) $(2)/lengths.hex
	@if ! $(ICARUS) -s roslyn_eq_scan_tb -o $(2)/sim.vvp tb/scan/roslyn_eq_scan_tb.sv $(1) \
		$(CELL_MODELS) $(SRAM_MODELS) > $(2)/compile.log 2>&1; then \
		tail -n 20 $(2)/compile.log; echo "$(2): Icarus did not compile the netlist"; exit 1; \
	fi
	@start=$$(date +%s); \
	timeout 1200 vvp -n $(2)/sim.vvp +lengths=$(2)/lengths.hex > $(2)/sim.log 2>&1 || echo "vvp stopped with status $$?" >> $(2)/sim.log; \
	echo "$(2): shift simulated in $$(( $$(date +%s) - start )) s"
endef

scan-sim: stitch sim-models
	$(call scan_run,$(STITCHED),$(SIMS)/scan)
	@grep "^SCAN" $(SIMS)/scan/sim.log | tail -n 27
	@if grep -q "^SCAN \(ERROR\|FAIL\)" $(SIMS)/scan/sim.log \
		|| ! grep -q "^SCAN PASS" $(SIMS)/scan/sim.log; then \
		echo "scan-sim: failed, see $(SIMS)/scan/sim.log"; exit 1; \
	fi

# The check must reject a netlist in which one flop of chain 7 is bypassed.
scan-sim-fault: stitch sim-models
	@mkdir -p $(SIMS)/scan_fault
	@$(PYTHON) tb/scan/move_scan_input.py $(STITCHED) $(SCAN_CHAINS) $(SIMS)/scan_fault/stitched.v \
		--chain 7 --position 561
	$(call scan_run,$(SIMS)/scan_fault/stitched.v,$(SIMS)/scan_fault)
	@grep -m 3 "^SCAN ERROR" $(SIMS)/scan_fault/sim.log || true
	@if grep -q "^SCAN PASS" $(SIMS)/scan_fault/sim.log; then \
		echo "scan-sim-fault: the check passed a bypassed flop"; exit 1; \
	elif grep -q "^SCAN chain 7: .*, [1-9][0-9]* differ$$" $(SIMS)/scan_fault/sim.log \
		&& [ "$$(grep -c "^SCAN chain [0-9]*: .*, [1-9][0-9]* differ$$" $(SIMS)/scan_fault/sim.log)" = 1 ] \
		&& grep -q "^SCAN FAIL" $(SIMS)/scan_fault/sim.log; then \
		echo "scan-sim-fault: the shortened chain 7 was rejected"; \
	else \
		tail -n 20 $(SIMS)/scan_fault/sim.log; \
		echo "scan-sim-fault: the check failed for another reason"; exit 1; \
	fi
