RCFIT := build/rcfit
ROUTED_DB ?= $(FLOW)/final.odb
export ROUTED_DB

.PHONY: fit-rc fit-rc-fault layer-rc check-margins check-margins-fault

# Extraction against the layer values the flow estimates with, on the routed database.
fit-rc:
	@mkdir -p $(RCFIT)
	$(OPENROAD) flow/fit_rc.tcl 2>&1 | tee $(RCFIT)/fit_rc.log

# The committed layer file, from the last fit.
layer-rc:
	@test -f $(RCFIT)/layer_rc.tcl || { echo "layer-rc: no fit in $(RCFIT), run fit-rc"; exit 1; }
	cp $(RCFIT)/layer_rc.tcl flow/layer_rc.tcl

# The check must reject the last fit with every value 25% high.
fit-rc-fault:
	@test -f $(RCFIT)/layer_rc.tcl || { echo "fit-rc-fault: no fit in $(RCFIT), run fit-rc"; exit 1; }
	@mkdir -p $(RCFIT)/fault
	@awk '{ for (i = 1; i < NF; i++) if ($$i == "-resistance" || $$i == "-capacitance") $$(i + 1) = sprintf("%.4e", $$(i + 1) * 1.25); print }' \
		$(RCFIT)/layer_rc.tcl > $(RCFIT)/fault/high_rc.tcl
	@if RC_FILE=$(RCFIT)/fault/high_rc.tcl RCFIT_DIR=$(RCFIT)/fault $(OPENROAD) flow/fit_rc.tcl > $(RCFIT)/fault/fit_rc.log 2>&1; then \
		echo "fit-rc-fault: the check passed values 25% high"; exit 1; \
	elif grep -q "^FAIL: met. capacitance under test" $(RCFIT)/fault/fit_rc.log && grep -q "^FAIL: .* paths differ" $(RCFIT)/fault/fit_rc.log; then \
		grep "^FAIL" $(RCFIT)/fault/fit_rc.log; echo "fit-rc-fault: values 25% high were rejected"; \
	else \
		tail -n 20 $(RCFIT)/fault/fit_rc.log; echo "fit-rc-fault: the check failed for another reason"; exit 1; \
	fi

# Margins of synthesis, placement and tree, and endpoints lost between tree and routing.
check-margins:
	$(OPENROAD) flow/check_margins.tcl

# The check must reject a tree stage repaired to 2 ns of margin, and a routed database with
# delay cells ahead of a few endpoints that met that margin.
FAULT_MARGIN := 2.0
check-margins-fault:
	@test -f $(RCFIT)/margins/endpoint_slack.csv || { echo "check-margins-fault: run check-margins first"; exit 1; }
	@mkdir -p $(RCFIT)/margins_fault
	@sed -E 's/-setup_margin [0-9.]+/-setup_margin $(FAULT_MARGIN)/' flow/cts.tcl > $(RCFIT)/margins_fault/cts.tcl
	openroad -python -no_init -exit flow/slow_endpoints.py --database $(ROUTED_DB) \
		--slacks $(RCFIT)/margins/endpoint_slack.csv \
		--margin $(FAULT_MARGIN) \
		--output $(RCFIT)/margins_fault/routed.odb
	@if CTS_SCRIPT=$(RCFIT)/margins_fault/cts.tcl ROUTED_DB=$(RCFIT)/margins_fault/routed.odb MARGINS_DIR=$(RCFIT)/margins_fault \
		$(OPENROAD) flow/check_margins.tcl > $(RCFIT)/margins_fault/check.log 2>&1; then \
		echo "check-margins-fault: the check passed"; exit 1; \
	elif grep -q "^cts .* FAIL" $(RCFIT)/margins_fault/check.log && grep -q "^FAIL: .* fails after routing" $(RCFIT)/margins_fault/check.log; then \
		grep -E "^(cts|FAIL)" $(RCFIT)/margins_fault/check.log; echo "check-margins-fault: both faults were rejected"; \
	else \
		tail -n 20 $(RCFIT)/margins_fault/check.log; echo "check-margins-fault: the check failed for another reason"; exit 1; \
	fi
