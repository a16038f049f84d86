# Late kit update ECO targets

SHELL := /bin/bash
KIT_UPDATE := $(CURDIR)/build/kit_update
KIT_UPDATE_ARGS :=
ECO_RULES := $(KIT_UPDATE)/rules.openrcx.sky130A_late
ECO_VARIANT := eco
ECO_WORK := $(CURDIR)/build/eco
ECO_CHECKS := build/eco_checks
ECO_NO_BANNED :=
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/ollerton_eca/$(ECO_VARIANT)
ECO_BASE_DB ?= $(BASE_RESULTS)/6_final.odb
ECO_THREADS ?= $(FLOW_THREADS)
# On the specification's outline, where global route leaves overflow, the ECO routes as the base's flow does
# (flow/config.mk): congestion allowed, detailed routing bounded to round 0, no antenna rounds, and one setup pass
# (ECO 04's settings). On the derivative it keeps eco.tcl's sign-off settings: no overflow, detailed routing to
# convergence, antenna rounds and full setup repair.
ifeq ($(ECA_OUTLINE),spec)
ECO_ALLOW_CONGESTION ?= 1
ECO_DRT_END_ITERATION ?= 0
ECO_ANTENNA_ROUNDS ?= 0
ECO_SETUP_PASSES ?= 1
else
# The derivative routes every touched net again: on route 09 the router stopped with DRT-0206 at the end of its
# rounds on a kept wire (net362) whose resized driver's pin it did not reach, although the wire touches the pin
ECO_KEEP_WIRES ?= 0
# A resized cell may leave its place: on route 09 the closure stage's setup repair (3 cells upsized, -0.309 to
# +0.011 ns at ss) and slew repair were undone when the grown cells were given back their base master, since
# they found no site at their place. The derivative has room beside them, and their nets are routed again.
ECO_RESIZE_IN_PLACE ?= 0
# Setup is repaired to 0.05 ns, for the changed nets' routed wires against their estimates
ECO_SETUP_MARGIN ?= 0.05
# The incremental global route may end with a few gcells over, which detailed routing then clears: with resized
# cells free to move, route 09's closure stage left 4 (met1 to met3) and stopped on GRT-0116
ECO_ALLOW_CONGESTION ?= 1
# The incremental global route builds its grid with the routed wires detached (eco/eco.tcl says why)
ECO_FREE_GRID ?= 1
endif
export ECO_SETUP_PASSES ECO_HOLD_PASSES ECO_REPAIR_TNS ECO_DRT_END_ITERATION ECO_ANTENNA_ROUNDS ECO_ALLOW_CONGESTION ECO_KEEP_WIRES \
    ECO_RESIZE_IN_PLACE ECO_SETUP_MARGIN ECO_FREE_GRID
OPENROAD = openroad -no_init -exit

# Extract one database at the slow and fast corners, one session each: $(call extract,DB,RULES_MAX,RULES_MIN,FOLDER)
define extract
	mkdir -p $(4)
	EXTRACT_DB=$(1) EXTRACT_RULES=$(2) EXTRACT_SPEF=$(4)/max.spef $(OPENROAD) -threads 1 eco/extract.tcl > $(4)/max.log 2>&1 & max=$$!; \
	EXTRACT_DB=$(1) EXTRACT_RULES=$(3) EXTRACT_SPEF=$(4)/min.spef $(OPENROAD) -threads 1 eco/extract.tcl > $(4)/min.log 2>&1 & min=$$!; \
	wait $$max; max_status=$$?; wait $$min; min_status=$$?; tail -n 1 $(4)/max.log $(4)/min.log; \
	test $$max_status -eq 0 && test $$min_status -eq 0
endef

.PHONY: kit-update eco eco-extract-base eco-run eco-route eco-final eco-extract eco-report eco-checks

kit-update:
	python3 eco/kit_update.py $(KIT_UPDATE_ARGS) $(KIT_UPDATE)

# Build the base first when its database is missing: the flow's routed database, then its closure stage
$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory flow-final

$(BASE_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory close

eco-extract-base: flow-views kit-update $(ECO_BASE_DB)
	$(call extract,$(ECO_BASE_DB),$(ECO_RULES).max.calibre,$(ECO_RULES).min.calibre,$(ECO_WORK)/base_spef)

# The edit in one session, then the routing in sessions of their own: a routing session that the router stops
# with DRT-1231 or DRT-0206 writes its database and state again and exits with status 3, and a new session
# takes over, at most ECO_ROUTE_SESSIONS in all (eco/eco_route.tcl says why)
ECO_ROUTE_SESSIONS ?= 8
ECO_ENV = ECO_BASE_DB=$(ECO_BASE_DB) ECO_RESULTS=$(ECO_RESULTS) ECO_VIEWS=$(KIT_UPDATE) ECO_THREADS=$(ECO_THREADS) \
    ECO_SPEF_SLOW=$(ECO_WORK)/base_spef/max.spef ECO_SPEF_FAST=$(ECO_WORK)/base_spef/min.spef

eco-run: eco-extract-base
	mkdir -p $(ECO_RESULTS)
	set -o pipefail; $(ECO_ENV) $(OPENROAD) -threads $(ECO_THREADS) eco/eco.tcl 2>&1 | tee $(ECO_WORK)/eco.log
	if [ "$${ECO_STOP_AFTER_GLOBAL_ROUTE:-0}" != 1 ]; then $(MAKE) --no-print-directory eco-route; fi

eco-route:
	test -f $(ECO_RESULTS)/eco_route_state.tcl || { echo "eco: no routing state (stopped after global route?)"; exit 1; }
	set -o pipefail; for session in $$(seq 1 $(ECO_ROUTE_SESSIONS)); do \
	    $(ECO_ENV) $(OPENROAD) -threads $(ECO_THREADS) eco/eco_route.tcl 2>&1 | tee -a $(ECO_WORK)/eco.log; status=$$?; \
	    test $$status -eq 3 || exit $$status; \
	done; echo "eco: detailed route still stopped after $(ECO_ROUTE_SESSIONS) sessions" | tee -a $(ECO_WORK)/eco.log; exit 1

# Final report and GDS of the ECO variant, with the views' RC
eco-final:
	mkdir -p $(FLOW_WORK)/logs/sky130hd/ollerton_eca/$(ECO_VARIANT) $(FLOW_WORK)/reports/sky130hd/ollerton_eca/$(ECO_VARIANT) \
	    $(FLOW_WORK)/objects/sky130hd/ollerton_eca/$(ECO_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) LAYER_PARASITICS_FILE=$(KIT_UPDATE)/layer_rc.tcl \
	    RCX_RULES=$(ECO_RULES).max.calibre do-6_report do-gds

eco-extract:
	$(call extract,$(ECO_RESULTS)/6_final.odb,$(ECO_RULES).max.calibre,$(ECO_RULES).min.calibre,$(ECO_WORK)/eco_spef)

# Both modes at both corners, before and after, on the views' parasitics
eco-report:
	set -o pipefail; REPORT_DB=$(ECO_BASE_DB) REPORT_LABEL=before REPORT_SPEF=$(ECO_WORK)/base_spef REPORT_VIEWS=$(KIT_UPDATE) \
	    $(OPENROAD) -threads $(ECO_THREADS) eco/report.tcl 2>&1 | tee $(ECO_WORK)/report_before.log
	set -o pipefail; REPORT_DB=$(ECO_RESULTS)/6_final.odb REPORT_LABEL=after REPORT_SPEF=$(ECO_WORK)/eco_spef REPORT_VIEWS=$(KIT_UPDATE) \
	    $(OPENROAD) -threads $(ECO_THREADS) eco/report.tcl 2>&1 | tee $(ECO_WORK)/report_after.log
	grep -h "^eco: \(before\|after\) " $(ECO_WORK)/report_before.log $(ECO_WORK)/report_after.log

eco: eco-run
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-extract
	$(MAKE) --no-print-directory eco-report

# No banned cell, the footprint share, the macros, every pin reached by its wire, then the base level's own layout checks on the ECO database
eco-checks:
	status=0; \
	CHECK_BASE_DB=$(ECO_BASE_DB) CHECK_ECO_DB=$(ECO_RESULTS)/6_final.odb CHECK_BANNED=$(KIT_UPDATE)/banned_cells.txt \
	    CHECK_NO_BANNED=$(ECO_NO_BANNED) CHECK_OUT=$(ECO_CHECKS) $(OPENROAD) -threads 1 eco/check_eco.tcl || status=1; \
	CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_OUT=$(ECO_CHECKS) $(OPENROAD) -threads 1 eco/check_wires.tcl || status=1; \
	mkdir -p $(FLOW_WORK)/reports/sky130hd/ollerton_eca/$(ECO_VARIANT); \
	cp $(FLOW_REPORTS)/synth_stat.txt $(FLOW_WORK)/reports/sky130hd/ollerton_eca/$(ECO_VARIANT)/ || status=1; \
	CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_OUT=$(ECO_CHECKS)/layout \
	    CHECK_SPEF_SLOW=$(ECO_WORK)/eco_spef/max.spef CHECK_SPEF_FAST=$(ECO_WORK)/eco_spef/min.spef \
	    $(OPENROAD) -threads $(FLOW_THREADS) flow/check_layout.tcl || status=1; \
	exit $$status
