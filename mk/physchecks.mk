PHYSCHECKS ?= build/physchecks

.PHONY: check-regions check-regions-fault check-clock check-clock-fault check-pt-bus check-pt-bus-fault

check-regions check-regions-fault: DB ?= $(FLOW)/placed.odb
check-clock check-clock-fault: DB ?= $(FLOW)/cts.odb
check-pt-bus check-pt-bus-fault: DB ?= $(FLOW)/placed.odb

check-regions:
	CHECK_DB=$(DB) $(OPENROAD) flow/check_regions.tcl

check-clock:
	CHECK_DB=$(DB) $(OPENROAD) flow/check_clock.tcl

check-pt-bus:
	CHECK_DB=$(DB) $(OPENROAD) flow/check_pt_bus.tcl

# Faulty databases, written under $(PHYSCHECKS) from the database in SOURCE_DB.
# crowded channel: 100,000 um2 of lane cells moved into the south-west mouth
define physchecks_crowded_channel
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set west [[$$block findInst {u_cbuf/g_bank\[6\].u_bank/u_sram/u_macro}] getBBox]
set east [[$$block findInst {u_cbuf/g_bank\[5\].u_bank/u_sram/u_macro}] getBBox]
set x [expr {([$$west xMax] + [$$east xMin]) / 2}]
set y [expr {([$$west yMin] + [$$west yMax]) / 2}]
set moved 0.0
foreach inst [$$block getInsts] {
    if {$$moved < 1e5 && [string match *lane* [$$inst getName]]} {
        $$inst setLocation $$x $$y
        set moved [expr {$$moved + [[$$inst getBBox] getDX] * [[$$inst getBBox] getDY] / 1e6}]
    }
}
write_db $$::env(FAULT_DB)
endef

# late bank clock: three delay cells in front of bank 3's clock pin
define physchecks_late_bank_clock
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set pin [[$$block findInst {u_cbuf/g_bank\[3\].u_bank/u_sram/u_macro}] findITerm clk0]
lassign [$$pin getAvgXY] found x y
set previous [$$pin getNet]
$$pin disconnect
foreach index {1 2 3} {
    set inst [odb::dbInst_create $$block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1] late_clock_$$index]
    $$inst setLocation $$x $$y
    $$inst setPlacementStatus PLACED
    [$$inst findITerm A] connect $$previous
    set previous [odb::dbNet_create $$block late_clock_$$index]
    [$$inst findITerm X] connect $$previous
}
$$pin connect $$previous
write_db $$::env(FAULT_DB)
endef

# bypassed stage: the loads of stage 1's bit 7 moved to its input
define physchecks_bypassed_stage
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set register [$$block findInst {u_pt_stage1/q\[7\]_reg}]
set input [[$$register findITerm D] getNet]
set output [[$$register findITerm Q] getNet]
foreach term [concat [$$output getITerms] [$$output getBTerms]] {
    if {[$$term getObjectType] eq "dbBTerm" || [$$term getInst] ne $$register} {
        $$term disconnect
        $$term connect $$input
    }
}
write_db $$::env(FAULT_DB)
endef

export physchecks_crowded_channel physchecks_late_bank_clock physchecks_bypassed_stage

# Arguments: name, fault script variable, check script, line that the rejection must print.
define physcheck_fault
	@mkdir -p $(PHYSCHECKS)
	@printf '%s\n' "$$$(2)" > $(PHYSCHECKS)/$(1)_fault.tcl
	@SOURCE_DB=$(DB) FAULT_DB=$(PHYSCHECKS)/$(1)_fault.odb $(OPENROAD) $(PHYSCHECKS)/$(1)_fault.tcl > $(PHYSCHECKS)/$(1)_fault_make.log 2>&1 || \
		{ tail -n 20 $(PHYSCHECKS)/$(1)_fault_make.log; echo "$(1): the faulty database was not written"; exit 1; }
	@if CHECK_DB=$(PHYSCHECKS)/$(1)_fault.odb $(OPENROAD) $(3) > $(PHYSCHECKS)/$(1)_fault.log 2>&1; then \
		echo "$@: the check passed the faulty database"; exit 1; \
	elif grep -E -q '$(4)' $(PHYSCHECKS)/$(1)_fault.log; then \
		grep -E '$(4)' $(PHYSCHECKS)/$(1)_fault.log; \
		echo "$@: the faulty database was rejected"; \
	else \
		tail -n 20 $(PHYSCHECKS)/$(1)_fault.log; echo "$@: the check failed for another reason"; exit 1; \
	fi
endef

check-regions-fault:
	$(call physcheck_fault,regions,physchecks_crowded_channel,flow/check_regions.tcl,^south-west mouth .* FAIL$$)

check-clock-fault:
	$(call physcheck_fault,clock,physchecks_late_bank_clock,flow/check_clock.tcl,^u_cbuf/g_bank\[3\]\.u_bank/u_sram/u_macro/clk0 .* FAIL$$)

check-pt-bus-fault:
	$(call physcheck_fault,pt_bus,physchecks_bypassed_stage,flow/check_pt_bus.tcl,^FAIL bit 7 passes 1 registers)
