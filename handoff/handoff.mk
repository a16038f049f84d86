# Hand-off view targets

HANDOFF := build/handoff
KIT_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
PYTHON_EXE ?= python3

# Every view of one database: $(call handoff_views,NAME,RESULTS,RULES_MAX,RULES_MIN)
define handoff_views
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/ollerton_eca.gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/ollerton_eca.v
	$(call extract,$(2)/6_final.odb,$(3),$(4),$(HANDOFF)/$(1)/extract)
	cp $(HANDOFF)/$(1)/extract/max.spef $(HANDOFF)/$(1)/ollerton_eca.ss_100C_1v60.spef
	cp $(HANDOFF)/$(1)/extract/min.spef $(HANDOFF)/$(1)/ollerton_eca.ff_n40C_1v95.spef
	VIEW_DB=$(2)/6_final.odb VIEW_KIND=pins VIEW_OUT=$(HANDOFF)/$(1)/pins.tsv $(OPENROAD) -threads 1 handoff/views.tcl
	VIEW_DB=$(2)/6_final.odb VIEW_KIND=lef VIEW_OUT=$(HANDOFF)/$(1)/ollerton_eca.lef $(OPENROAD) -threads 1 handoff/views.tcl
	for mode in func shift; do \
	    VIEW_DB=$(2)/6_final.odb VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_SPEF=$(HANDOFF)/$(1)/ollerton_eca.ss_100C_1v60.spef \
	        VIEW_OUT=$(HANDOFF)/$(1)/ollerton_eca.$$mode.sdc \
	        $(OPENROAD) -threads 1 handoff/views.tcl || exit 1; \
	done
	# Write each corner's model in a session of its own, since with both corners loaded the fast model gets the slow delays
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    VIEW_DB=$(2)/6_final.odb VIEW_KIND=liberty VIEW_CORNER=$$corner VIEW_SPEF=$(HANDOFF)/$(1)/ollerton_eca.$$corner.spef \
	        VIEW_OUT=$(HANDOFF)/$(1)/ollerton_eca_$$corner.lib $(OPENROAD) -threads 1 handoff/views.tcl || exit 1; \
	done
	$(PYTHON_EXE) handoff/check_views.py $(HANDOFF)/$(1)
endef

.PHONY: handoff handoff-base handoff-eco handoff-check pin-table pin-moves

handoff-base: flow-views
	$(call handoff_views,base,$(BASE_RESULTS),$(KIT_RULES).max.calibre,$(KIT_RULES).min.calibre)

handoff-eco: flow-views kit-update
	$(call handoff_views,eco,$(ECO_RESULTS),$(KIT_UPDATE)/rules.openrcx.sky130A_late.max.calibre,$(KIT_UPDATE)/rules.openrcx.sky130A_late.min.calibre)

# Read the views back without building them again
handoff-check:
	status=0; \
	for level in base eco; do $(PYTHON_EXE) handoff/check_views.py $(HANDOFF)/$$level || status=1; done; \
	exit $$status

handoff: handoff-base handoff-eco

# Link pin order table of the documents, from the base level's database
pin-table: flow-views
	VIEW_DB=$(BASE_RESULTS)/6_final.odb VIEW_KIND=pins VIEW_OUT=$(HANDOFF)/base/pins.tsv $(OPENROAD) -threads 1 handoff/views.tcl
	python3 handoff/pin_table.py $(HANDOFF)/base/pins.tsv doc/integration_pins.rst

# How each pin moves from the specification's outline to the derivative, from each floorplan's pin order
PIN_ORDER_SPEC ?= build/spec/flow/reports/sky130hd/ollerton_eca/base/pin_order.csv
PIN_ORDER_DERIVATIVE ?= $(FLOW_REPORTS)/pin_order.csv
pin-moves:
	python3 handoff/pin_moves.py $(PIN_ORDER_SPEC) $(PIN_ORDER_DERIVATIVE) doc/integration_pin_moves.rst
