PHYSCHECKS ?= build/physchecks


.PHONY: check-placed check-placed-fault check-regions check-regions-fault check-clock check-clock-fault check-pt-bus check-pt-bus-fault check-clock-routed check-pt-bus-routed
.PHONY: check-sram-slew check-sram-slew-fault check-cuts check-cuts-fault

# Fault runs of the floorplan check outside CI, one faulty database each; check-placed-faults
# runs them all, with the turned bank of CI.
PLACED_FAULTS := flush port0 memory rows tie pin channel pocket keepout overlap outside utilization outline layers scan pass
.PHONY: check-placed-faults $(addprefix check-placed-fault-,$(PLACED_FAULTS))

check-regions check-regions-fault: DB ?= $(FLOW)/$(PLACED_STAGE).odb
check-clock check-clock-fault: DB ?= $(FLOW)/cts.odb
check-pt-bus check-pt-bus-fault: DB ?= $(FLOW)/$(PLACED_STAGE).odb
$(addprefix check-placed-fault-,$(PLACED_FAULTS)): DB ?= $(FLOW)/$(PLACED_STAGE).odb

check-placed: $(PLACED_TARGET)
	PLACED_DB=$(FLOW)/$(PLACED_STAGE).odb $(OPENROAD) flow/check_placed.tcl

# The check must reject a placed database with the north-west bank turned by 90 degrees.
check-placed-fault: $(PLACED_TARGET)
	PLACED_DB=$(FLOW)/$(PLACED_STAGE).odb ROTATED_DB=$(FLOW)/rotated.odb $(OPENROAD) flow/rotate_bank.tcl
	@if PLACED_DB=$(FLOW)/rotated.odb $(OPENROAD) flow/check_placed.tcl > $(FLOW)/check_placed_fault.log 2>&1; then \
		echo "check-placed-fault: the check passed a rotated bank"; exit 1; \
	elif grep -q "is turned to R90" $(FLOW)/check_placed_fault.log; then \
		echo "check-placed-fault: the rotated bank was rejected"; \
	else \
		tail -n 20 $(FLOW)/check_placed_fault.log; echo "check-placed-fault: the check failed for another reason"; exit 1; \
	fi


check-regions:
	CHECK_DB=$(DB) $(OPENROAD) flow/check_regions.tcl

check-clock:
	CHECK_DB=$(DB) $(OPENROAD) flow/check_clock.tcl

check-pt-bus:
	CHECK_DB=$(DB) $(OPENROAD) flow/check_pt_bus.tcl

# The clock arrivals and the pass-through bus once more on the routed database, with
# extracted parasitics.
check-clock-routed: finish
	CHECK_DB=$(FLOW)/final.odb $(OPENROAD) flow/check_clock.tcl

check-pt-bus-routed: finish
	CHECK_DB=$(FLOW)/final.odb $(OPENROAD) flow/check_pt_bus.tcl

# The slew at every live SRAM address and mask pin, in both modes at every corner, on the
# routed database with extracted parasitics.
check-sram-slew: finish
	SRAM_SLEW_PARASITICS=extracted CHECK_DB=$(FLOW)/final.odb $(OPENROAD) flow/check_sram_slew.tcl

# The same check with 1 pF on the net of one live addr0 pin, which must be the worst pin
# that it rejects.
check-sram-slew-fault: finish
	@mkdir -p $(PHYSCHECKS)
	@if SRAM_SLEW_PARASITICS=extracted SRAM_SLEW_FAULT_LOAD=1.0 CHECK_DB=$(FLOW)/final.odb $(OPENROAD) flow/check_sram_slew.tcl \
		> $(PHYSCHECKS)/sram_slew_fault.log 2>&1; then \
		echo "$@: the check passed a 1 pF load on an addr0 net"; exit 1; \
	fi; \
	pin=$$(sed -n 's/^fault: .*, which drives //p' $(PHYSCHECKS)/sram_slew_fault.log); \
	if [ -n "$$pin" ] && grep "^check_sram_slew: FAIL, " $(PHYSCHECKS)/sram_slew_fault.log | grep -q -F "worst $$pin "; then \
		grep -E "^(fault|check_sram_slew: FAIL)" $(PHYSCHECKS)/sram_slew_fault.log; \
		echo "$@: the loaded addr0 net was rejected"; \
	else \
		tail -n 20 $(PHYSCHECKS)/sram_slew_fault.log; echo "$@: the check failed for another reason"; exit 1; \
	fi

# Every via cut of the GDS, the SRAMs' own cuts included, a rectangle once merged
# (flow/check_cuts.py): sign-off's DRC reads none of an SRAM's cuts.
check-cuts: gds
	@mkdir -p $(PHYSCHECKS)
	$(KLAYOUT_PYTHON) flow/check_cuts.py --gds $(FLOW)/final.gds --top roslyn_eq --report $(PHYSCHECKS)/cuts.txt

# The same check on a copy with a cut of the block over a via cut of an SRAM, which it must
# name as the one merged cut that is not a rectangle.
check-cuts-fault: gds
	@mkdir -p $(PHYSCHECKS)
	@if $(KLAYOUT_PYTHON) flow/check_cuts.py --gds $(FLOW)/final.gds --top roslyn_eq --report $(PHYSCHECKS)/cuts_fault.txt \
		--fault $(PHYSCHECKS)/cuts_fault.gds > $(PHYSCHECKS)/cuts_fault.log 2>&1; then \
		echo "$@: the check passed a cut over an SRAM's cut"; exit 1; \
	fi; \
	spot=$$(sed -n 's/^check-cuts: a via cut added at (\([^)]*\)) um over .*/\1/p' $(PHYSCHECKS)/cuts_fault.log); \
	x=$$(echo "$$spot" | cut -d, -f1); y=$$(echo "$$spot" | cut -d, -f2 | tr -d ' '); \
	if [ -n "$$spot" ] && awk -v x="$$x" -v y="$$y" '/^via at / { gsub(/[(),]/, " "); if ($$3 <= x && $$6 >= x && $$4 <= y && $$7 >= y) found = 1 } END { exit !found }' $(PHYSCHECKS)/cuts_fault.txt; then \
		grep -E "^(check-cuts|via:)" $(PHYSCHECKS)/cuts_fault.log; \
		echo "$@: the cut over an SRAM's cut was rejected"; \
	else \
		tail -n 20 $(PHYSCHECKS)/cuts_fault.log; echo "$@: the check failed for another reason"; exit 1; \
	fi

# Faulty databases, written under $(PHYSCHECKS) from the database in SOURCE_DB.
# crowded pocket: 100,000 um2 of lane cells moved into the pocket below the east bank
define physchecks_crowded_pocket
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
    if {[[$$inst getMaster] isBlock]} {
        set box([ring_role $$inst]) [$$inst getBBox]
    }
}
set x [expr {([$$box(east) xMin] + [[$$block getCoreArea] xMax]) / 2}]
set y [expr {([$$box(south-east) yMax] + [$$box(east) yMin]) / 2}]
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

# Faulty databases of the floorplan check, one finding each.
# flush: the east bank moved 10 um in from the east core edge
define physchecks_placed_flush
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block east]
set box [$$inst getBBox]
$$inst setPlacementStatus PLACED
$$inst setLocation [expr {[$$box xMin] - 10 * [$$block getDbUnitsPerMicron]}] [$$box yMin]
write_db $$::env(FAULT_DB)
endef

# port0: the north-west bank in R0 in its place, its port 0 controls on the west core edge
define physchecks_placed_port0
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block north-west]
set box [$$inst getBBox]
lassign [list [$$box xMin] [$$box yMin]] x y
$$inst setPlacementStatus PLACED
$$inst setOrient R0
$$inst setLocation $$x $$y
write_db $$::env(FAULT_DB)
endef

# memory: the user-state memory raised flush with the north core edge, closing its channel
define physchecks_placed_memory
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block memory]
set box [$$inst getBBox]
$$inst setPlacementStatus PLACED
$$inst setLocation [$$box xMin] [expr {[[$$block getCoreArea] yMax] - [$$box getDY]}]
write_db $$::env(FAULT_DB)
endef

# rows: the rows of the channel above the user-state memory removed
define physchecks_placed_rows
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block memory]
set box [$$inst getBBox]
foreach row [$$block getRows] {
    set bounds [$$row getBBox]
    if {[$$bounds yMin] >= [$$box yMax] && [$$bounds xMin] < [$$box xMax] && [$$bounds xMax] > [$$box xMin]} {
        odb::dbRow_destroy $$row
    }
}
write_db $$::env(FAULT_DB)
endef

# tie: csb1 of the north-east bank disconnected from its tie net
define physchecks_placed_tie
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block north-east]
[$$inst findITerm csb1] disconnect
write_db $$::env(FAULT_DB)
endef

# pin: ant_clk moved from the north edge to the south edge at the same x
define physchecks_placed_pin
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set shape [lindex [[lindex [[$$block findBTerm ant_clk] getBPins] 0] getBoxes] 0]
set x [expr {([$$shape xMin] + [$$shape xMax]) / 2.0 / [$$block getDbUnitsPerMicron]}]
place_pin -pin_name ant_clk -layer met2 -location [list $$x 0] -pin_size {0.28 1.0} -force_to_die_boundary
write_db $$::env(FAULT_DB)
endef

# channel: the soft blockage over the pin channel between the south-west and south banks removed
define physchecks_placed_channel
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block south]
set south [[$$inst getBBox] xMin]
foreach blockage [$$block getBlockages] {
    set box [$$blockage getBBox]
    if {abs([$$box xMax] - $$south) < 10000 && [$$box yMin] == [[$$block getCoreArea] yMin]} {
        odb::dbBlockage_destroy $$blockage
    }
}
write_db $$::env(FAULT_DB)
endef

# pocket: the soft blockage over the west upper pocket removed
define physchecks_placed_pocket
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set west [[ring_find $$block west] getBBox]
foreach blockage [$$block getBlockages] {
    set box [$$blockage getBBox]
    if {[$$box yMin] > [$$west yMax] && [$$box xMin] < [$$west xMax] && [$$box xMax] > [$$west xMax]} {
        odb::dbBlockage_destroy $$blockage
    }
}
write_db $$::env(FAULT_DB)
endef

# keepout: one lane cell moved 2 um east of the west bank, inside its keep-out
define physchecks_placed_keepout
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block west]
set box [$$inst getBBox]
foreach inst [$$block getInsts] {
    if {[string match *lane* [$$inst getName]]} {
        $$inst setLocation [expr {[$$box xMax] + 2000}] [expr {[$$box yMin] + 100000}]
        break
    }
}
write_db $$::env(FAULT_DB)
endef

# overlap: the user-state memory moved west until it reaches 10 um into the north bank
define physchecks_placed_overlap
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block memory]
set box [$$inst getBBox]
set north [[ring_find $$block north] getBBox]
$$inst setPlacementStatus PLACED
$$inst setLocation [expr {[$$north xMax] - 10000}] [$$box yMin]
write_db $$::env(FAULT_DB)
endef

# outside: the south-west bank moved 5 um below the core
define physchecks_placed_outside
read_db $$::env(SOURCE_DB)
source flow/ring.tcl
set block [ord::get_db_block]
set inst [ring_find $$block south-west]
set box [$$inst getBBox]
$$inst setPlacementStatus PLACED
$$inst setLocation [$$box xMin] [expr {[[$$block getCoreArea] yMin] - 5000}]
write_db $$::env(FAULT_DB)
endef

# utilization: the recorded cell area of the floorplan raised by a fifth
define physchecks_placed_utilization
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set property [odb::dbDoubleProperty_find $$block floorplan_cell_area]
$$property setValue [expr {1.2 * [odb::dbDoubleProperty_getValue $$property]}]
write_db $$::env(FAULT_DB)
endef

# outline: the die made a fifth taller
define physchecks_placed_outline
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$$block getDieArea]
$$block setDieArea [odb::Rect grown [$$die xMin] [$$die yMin] [$$die xMax] [expr {[$$die yMin] + round(1.2 * [$$die dy])}]]
write_db $$::env(FAULT_DB)
endef

# layers: signals allowed up to met5
define physchecks_placed_layers
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
$$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer met5] getRoutingLevel]
write_db $$::env(FAULT_DB)
endef

# scan: a plain flop without scan added in the core
define physchecks_placed_scan
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$$block getCoreArea]
set inst [odb::dbInst_create $$block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] plain_flop]
$$inst setLocation [expr {([$$core xMin] + [$$core xMax]) / 2}] [expr {([$$core yMin] + [$$core yMax]) / 2}]
$$inst setPlacementStatus PLACED
write_db $$::env(FAULT_DB)
endef

# pass: stage 0's bit 0 moved to the middle of the core
define physchecks_placed_pass
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$$block getCoreArea]
set x [expr {([$$core xMin] + [$$core xMax]) / 2}]
set y [expr {([$$core yMin] + [$$core yMax]) / 2}]
[$$block findInst {u_pt_stage0/q\[0\]_reg}] setLocation $$x $$y
write_db $$::env(FAULT_DB)
endef

export physchecks_crowded_pocket physchecks_late_bank_clock physchecks_bypassed_stage
export $(addprefix physchecks_placed_,$(PLACED_FAULTS))

# Arguments: name, fault script variable, check script, line that the rejection must print.
# The floorplan check reads PLACED_DB, the others CHECK_DB. A fault run ignores the misses
# that signoff/pending lists, so that the check is seen to reject them too.
define physcheck_fault
	@mkdir -p $(PHYSCHECKS)
	@printf '%s\n' "$$$(2)" > $(PHYSCHECKS)/$(1)_fault.tcl
	@SOURCE_DB=$(DB) FAULT_DB=$(PHYSCHECKS)/$(1)_fault.odb $(OPENROAD) $(PHYSCHECKS)/$(1)_fault.tcl > $(PHYSCHECKS)/$(1)_fault_make.log 2>&1 || \
		{ tail -n 20 $(PHYSCHECKS)/$(1)_fault_make.log; echo "$(1): the faulty database was not written"; exit 1; }
	@if CHECK_PLACED_NO_PENDING=1 CHECK_DB=$(PHYSCHECKS)/$(1)_fault.odb PLACED_DB=$(PHYSCHECKS)/$(1)_fault.odb $(OPENROAD) $(3) > $(PHYSCHECKS)/$(1)_fault.log 2>&1; then \
		echo "$@: the check passed the faulty database"; exit 1; \
	elif grep -E -q '$(4)' $(PHYSCHECKS)/$(1)_fault.log; then \
		grep -E '$(4)' $(PHYSCHECKS)/$(1)_fault.log; \
		echo "$@: the faulty database was rejected"; \
	else \
		tail -n 20 $(PHYSCHECKS)/$(1)_fault.log; echo "$@: the check failed for another reason"; exit 1; \
	fi
endef

check-regions-fault:
	$(call physcheck_fault,regions,physchecks_crowded_pocket,flow/check_regions.tcl,^FAIL east lower pocket at )

check-clock-fault:
	$(call physcheck_fault,clock,physchecks_late_bank_clock,flow/check_clock.tcl,^u_cbuf/g_bank\[3\]\.u_bank/u_sram/u_macro/clk0 .* FAIL$$)

check-pt-bus-fault:
	$(call physcheck_fault,pt_bus,physchecks_bypassed_stage,flow/check_pt_bus.tcl,^FAIL bit 7 passes 1 registers)

# Lines that the floorplan check must print for each faulty database.
placed_fault_line_flush := ^FAIL macro .* \(east\) lies 1[0-9]\.[0-9]+ um from the east core edge, not flush
placed_fault_line_port0 := ^FAIL bank .* \(north-west, R0\): [0-9]+ port 0 pins face the west core edge
placed_fault_line_memory := ^FAIL the memory lies 0\.[0-9]+ um below the north core edge
placed_fault_line_rows := ^FAIL the channel above the memory holds 0 rows across its width; [1-9][0-9]* fit
placed_fault_line_tie := ^FAIL bank .* port 1 input csb1 is open
placed_fault_line_pin := ^FAIL pin ant_clk is on the south side, not north
placed_fault_line_channel := ^FAIL pin channel sw-s .* has no soft placement blockage
placed_fault_line_pocket := ^FAIL upper west pocket .* has no soft placement blockage
placed_fault_line_keepout := ^FAIL cell .* lies in a macro keep-out
placed_fault_line_overlap := ^FAIL macro .* overlaps
placed_fault_line_outside := ^FAIL macro .* \(south-west\) leaves the core
placed_fault_line_utilization := ^FAIL floorplan utilization 0\.5[0-9]+ is off the
placed_fault_line_outline := ^FAIL the die takes .* over the
placed_fault_line_layers := ^FAIL the highest signal routing layer is met5
placed_fault_line_scan := ^FAIL flop plain_flop .* has no scan
placed_fault_line_pass := ^FAIL u_pt_stage0/q\[0\]_reg lies outside

$(addprefix check-placed-fault-,$(PLACED_FAULTS)): check-placed-fault-%: $(PLACED_TARGET)
	$(call physcheck_fault,placed_$*,physchecks_placed_$*,flow/check_placed.tcl,$(placed_fault_line_$*))

check-placed-faults: check-placed-fault $(addprefix check-placed-fault-,$(PLACED_FAULTS))
