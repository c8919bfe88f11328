SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
N_LANES ?= 6
PDK ?= sky130A
RTL_DIR ?= rtl
FLOW ?= build/flow
PLACED_STAGE ?= placed
PLACED_TARGET := $(if $(filter gplaced,$(PLACED_STAGE)),gpl,place)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export TMPDIR := /tmp
export N_LANES RTL_DIR
export FLOW_DIR := $(FLOW)
export PLACED_STAGE

COMMON := flow/common.tcl flow/tech/cell_lists.tcl flow/tech/cells_dont_use.txt \
	flow/tech/cells_hold_only.txt flow/tech/cells_clock_only.txt build/tech/setup.tcl
CONSTRAINTS := constraints/func.sdc flow/tech/sram_derates.tcl

# A stage runs again only when the content of its inputs has changed or its checkpoint is
# missing: the SHA-256 of the inputs, the settings and the checkpoint it reads is kept
# beside its log. Arguments: name, input files, checkpoint written, command.
define stage
	@mkdir -p $(FLOW)
	@hash=$$( { echo "N_LANES=$(N_LANES) RTL_DIR=$(RTL_DIR)"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ -f $(FLOW)/$(1).hash ] && [ "$$(cat $(FLOW)/$(1).hash)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW)/$(1).hash; \
		start=$$(date +%s); \
		if ! $(4) > $(FLOW)/$(1).log 2>&1; then \
			tail -n 40 $(FLOW)/$(1).log; \
			echo "$(1): failed, see $(FLOW)/$(1).log"; \
			exit 1; \
		fi; \
		echo "$$hash" > $(FLOW)/$(1).hash; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(FLOW)/$(1).time; \
	fi
endef

.PHONY: ci ci-sims signoff own-checks bench function picture report-placed tech synth scan floorplan macros pins pdn gpl place stitch tree cts grt grt_repair drt antenna finish eco gds views early ci-flow flow clean-flow

flow: place check-placed

tech:
	@mkdir -p build/tech
	@hash=$$( { echo "$$PDK_ROOT $$FLOW_HOME"; cat flow/tech/setup.py; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f build/tech/setup.tcl ] && [ "$$(cat build/tech/setup.hash 2>/dev/null)" = "$$hash" ]; then \
		echo "tech: inputs unchanged"; \
	else \
		$(PYTHON) flow/tech/setup.py --build build/tech --lists flow/tech; \
		echo "$$hash" > build/tech/setup.hash; \
	fi

synth: tech
	$(call stage,synth,flow/synth.tcl $(COMMON) $(RTL_FILES),$(FLOW)/synth.v,$(YOSYS) -c flow/synth.tcl)
	@cat $(FLOW)/synth_units.txt

scan: synth
	$(call stage,scan,flow/scan.tcl $(COMMON) $(FLOW)/synth.v,$(FLOW)/scan.odb,$(OPENROAD) flow/scan.tcl)

floorplan: scan
	$(call stage,floorplan,flow/floorplan.tcl flow/floorplan_budget.tcl flow/ring.tcl $(COMMON) $(FLOW)/scan.odb,$(FLOW)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)
	@cat $(FLOW)/floorplan.txt

macros: floorplan
	$(call stage,macros,flow/macros.tcl flow/floorplan_budget.tcl flow/ring.tcl $(COMMON) $(FLOW)/floorplan.odb,$(FLOW)/macros.odb,$(OPENROAD) flow/macros.tcl)

pins: macros
	$(call stage,pins,flow/pins.tcl flow/floorplan_budget.tcl flow/ring.tcl $(COMMON) $(FLOW)/macros.odb,$(FLOW)/pins.odb,$(OPENROAD) flow/pins.tcl)

pdn: pins
	$(call stage,pdn,flow/pdn.tcl $(COMMON) $(FLOW)/pins.odb,$(FLOW)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

gpl: pdn
	$(call stage,gpl,flow/gpl.tcl flow/padding.tcl flow/ring.tcl flow/layer_rc.tcl flow/floorplan_budget.tcl $(COMMON) $(CONSTRAINTS) $(FLOW)/pdn.odb,$(FLOW)/gplaced.odb,$(OPENROAD) flow/gpl.tcl)

place: gpl
	$(call stage,place,flow/place.tcl flow/padding.tcl flow/layer_rc.tcl flow/floorplan_budget.tcl $(COMMON) $(CONSTRAINTS) $(FLOW)/gplaced.odb,$(FLOW)/placed.odb,$(OPENROAD) flow/place.tcl)
	@head -n 3 $(FLOW)/place_timing.txt

# The chains are stitched by location on the database that PLACED_STAGE names: the
# repaired placement in the full flow, the global placement in CI.
stitch: $(PLACED_TARGET)
	$(call stage,stitch,flow/stitch.tcl $(COMMON) $(FLOW)/$(PLACED_STAGE).odb,$(FLOW)/stitched.odb,PLACED_STAGE=$(PLACED_STAGE) $(OPENROAD) flow/stitch.tcl)
	@grep "^stitch: 16" $(FLOW)/stitch.log

# The clock tree, its electrical and setup repair in a session of both corners, then hold
# repair in a session of the fast corner alone.
tree: stitch
	$(call stage,cts,flow/cts.tcl flow/padding.tcl flow/layer_rc.tcl flow/corners.tcl $(COMMON) $(CONSTRAINTS) $(FLOW)/stitched.odb,$(FLOW)/tree.odb,$(OPENROAD) flow/cts.tcl)
	@grep -E "^(wns|tns|worst)" $(FLOW)/cts_timing.txt

cts: tree
	$(call stage,hold,flow/hold.tcl flow/padding.tcl flow/layer_rc.tcl $(COMMON) $(CONSTRAINTS) constraints/shift.sdc $(FLOW)/tree.odb,$(FLOW)/cts.odb,{ HOLD_MODE=func $(OPENROAD) flow/hold.tcl && HOLD_MODE=shift $(OPENROAD) flow/hold.tcl; })
	@grep -E "^hold: " $(FLOW)/hold.log

grt: cts
	$(call stage,grt,flow/grt.tcl flow/padding.tcl flow/layer_rc.tcl flow/corners.tcl $(COMMON) $(CONSTRAINTS) build/tech/antenna.tcl $(FLOW)/cts.odb,$(FLOW)/grt.odb,$(OPENROAD) flow/grt.tcl)
	@grep -E "^(wns|tns|worst)" $(FLOW)/grt_timing.txt

# Repair on the global routes: the electrical limits and setup at the slow corner, hold at
# each corner in both modes, one session each, then the fill.
grt_repair: grt
	$(call stage,grt_repair,flow/grt_repair.tcl flow/padding.tcl flow/fill.tcl flow/layer_rc.tcl $(COMMON) $(CONSTRAINTS) constraints/shift.sdc $(FLOW)/grt.odb,$(FLOW)/repaired.odb,$(OPENROAD) flow/grt_repair.tcl)
	@cat $(FLOW)/grt_repair_timing.txt

drt: grt_repair
	$(call stage,drt,flow/drt.tcl $(COMMON) $(FLOW)/repaired.odb,$(FLOW)/routed.odb,$(OPENROAD) flow/drt.tcl)
	@grep "^drt:" $(FLOW)/drt.log

# Antenna repair on the detailed route: diodes, an incremental route and the fill again.
antenna: drt
	$(call stage,antenna,flow/antenna.tcl flow/padding.tcl flow/fill.tcl $(COMMON) $(FLOW)/routed.odb,$(FLOW)/antenna.odb,$(OPENROAD) flow/antenna.tcl)
	@grep "^antenna:" $(FLOW)/antenna.log

finish: antenna
	$(call stage,finish,flow/finish.tcl $(COMMON) $(FLOW)/antenna.odb,$(FLOW)/final.odb,$(OPENROAD) flow/finish.tcl)

# Trial ECO on the routed database: repair on extracted parasitics and an incremental
# route, written to eco.odb. It is not in the chain: finish reads antenna.odb.
eco: drt
	$(call stage,eco,flow/eco.tcl flow/padding.tcl flow/cut_resistance.tcl flow/layer_rc.tcl flow/corners.tcl $(COMMON) $(CONSTRAINTS) $(FLOW)/routed.odb,$(FLOW)/eco.odb,$(OPENROAD) flow/eco.tcl)

# The GDS, streamed from the routed DEF with the kit's cell and SRAM layouts.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds: finish
	$(call stage,gds,flow/stream.py $(FLOW)/final.def,$(FLOW)/final.gds,$(KLAYOUT_PYTHON) flow/stream.py \
		--def $(FLOW)/final.def --top roslyn_eq --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
		$(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef build/tech/lef/*.lef \
		--gds $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		$(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
		$(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
		--out $(FLOW)/final.gds)

# Hand-off views: GDS, abstract LEF, netlist, and Liberty and SPEF for each corner, one
# OpenROAD session a corner; then the SDC of each mode, one session a mode.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
views: gds
	@mkdir -p build/views
	@for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner VIEWS_DIR=build/views $(OPENROAD) flow/views.tcl > build/views/$$corner.log 2>&1 \
			|| { tail -n 20 build/views/$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
		MODE=$$mode VIEWS_DIR=build/views $(OPENROAD) flow/views_sdc.tcl > build/views/sdc_$$mode.log 2>&1 \
			|| { tail -n 20 build/views/sdc_$$mode.log; exit 1; }; \
	done
	cp $(FLOW)/final.gds build/views/roslyn_eq.gds
	@ls build/views

early: $(PLACED_TARGET)
	signoff run signoff/roslyn_eq.toml --early $(FLOW)/$(PLACED_STAGE).odb -D flow=$(FLOW) --out build/signoff/early

ci-flow: check-placed check-placed-fault early stitch check-pt-bus check-pt-bus-fault check-regions-fault

# the project's own simulations: four-state RTL after reset, and scan shift through every chain
ci-sims: four-state four-state-fault scan-sim scan-sim-fault

clean-flow:
	rm -rf $(FLOW) build/tech

# The bench, its mutants, its coverage and the locked limits, on the RTL alone.
bench:
	signoff run signoff/roslyn_eq.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/roslyn_eq.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# What every landing must pass. The flow stops after global placement in its own folder;
# repair and the later stages run in the full flow only.
ci: function
	$(MAKE) FLOW=build/ci PLACED_STAGE=gplaced ci-flow ci-sims

include $(sort $(wildcard mk/*.mk))

# Sign-off of the routed block in both modes, then the project's own checks, all of them
# run even when sign-off or one of them fails; the target then fails.
OWN_CHECKS := four-state four-state-fault scan-sim scan-sim-fault check-regions check-regions-fault \
	check-clock check-clock-fault check-clock-routed check-pt-bus check-pt-bus-fault check-pt-bus-routed fit-rc check-margins \
	check-views check-views-fault check-sram-slew check-sram-slew-fault check-cuts check-cuts-fault
signoff: views
	status=0; \
	signoff run signoff/roslyn_eq.toml -D flow=$(FLOW) --out build/signoff/roslyn_eq || status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Layout picture of the placed design, drawn by unit.
picture: place
	@echo "read_db $(FLOW)/placed.odb; write_def $(FLOW)/placed.def" > $(FLOW)/def.tcl
	$(OPENROAD) $(FLOW)/def.tcl > $(FLOW)/def.log
	$(PYTHON) flow/picture.py $(FLOW)/placed.def $(FLOW)/placed.png 900

# The placed design's worst paths for the run records.
report-placed: place
	$(OPENROAD) flow/report_placed.tcl > $(FLOW)/report_placed.log
	@head -n 2 $(FLOW)/placed_paths.txt
