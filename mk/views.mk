.PHONY: check-views check-views-fault

# The timing model of each corner against flat timing of the routed block on the same
# parasitics, each corner in a session of its own; every corner runs even when one fails.
check-views:
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
		rm -f build/views/check_views_$$corner.txt; \
		CORNER=$$corner VIEWS_DIR=build/views $(OPENROAD) flow/check_views.tcl > build/views/check_views_$$corner.log 2>&1 \
			|| failed="$$failed $$corner"; \
		if [ -f build/views/check_views_$$corner.txt ]; then \
			tail -n 1 build/views/check_views_$$corner.txt; \
		else \
			tail -n 5 build/views/check_views_$$corner.log; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed at$$failed"; exit 1; fi

# The check must reject a copy of the slow model whose setup arcs of tap_valid and of
# axi_wvalid, a port of the register interface, are 50 ps late.
check-views-fault:
	@mkdir -p build/views/fault
	@test -f build/views/roslyn_eq_ss_100C_1v60.lib || { echo "check-views-fault: no slow model in build/views"; exit 1; }
	@awk '/^ *pin\(/ { port = /pin\("(tap_valid|axi_wvalid)"\)/; setup = rise = 0 } \
		port && /timing_type : setup_rising/ { setup = 1 } \
		setup && /rise_constraint/ { rise = 1 } \
		rise && /values\(/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
			sub(/"[^"]*"/, sprintf("\"%.5f\"", value + 0.050)); port = setup = rise = 0; moved++ } \
		{ print } END { if (moved != 2) exit 1 }' \
		build/views/roslyn_eq_ss_100C_1v60.lib > build/views/fault/roslyn_eq_ss_100C_1v60.lib
	@if CORNER=ss_100C_1v60 VIEWS_DIR=build/views MODEL_LIB=build/views/fault/roslyn_eq_ss_100C_1v60.lib \
		$(OPENROAD) flow/check_views.tcl > build/views/fault/check_views.log 2>&1; then \
		echo "check-views-fault: the check passed two late setup arcs"; exit 1; \
	elif grep -E "^FAIL setup (tap_valid|axi_wvalid) core_clk rise rise: .* differs by \+0\.05" build/views/fault/check_views.log \
		| sort | uniq | awk 'END { exit NR != 2 }'; then \
		grep -E "^FAIL setup (tap_valid|axi_wvalid) core_clk rise rise" build/views/fault/check_views.log; \
		echo "check-views-fault: both late setup arcs were rejected"; \
	else \
		tail -n 20 build/views/fault/check_views.log; echo "check-views-fault: the check failed for another reason"; exit 1; \
	fi
