# Base closure stage targets: the last repairs of the base level, by ECO on the flow's routed database with the
# kit's own views. Its result (BASE_RESULTS) is the base level that sign-off reads and that the ECO level starts from.

CLOSE_VIEWS := $(CURDIR)/build/kit_own
CLOSE_WORK := $(CURDIR)/build/close
CLOSE_RESULTS := $(BASE_RESULTS)

# Run the ECO targets with the kit's own views into the variant close, from the flow's routed database
CLOSE_STAGE = $(MAKE) --no-print-directory ECO_BASE_DB=$(FLOW_RESULTS)/6_final.odb KIT_UPDATE=$(CLOSE_VIEWS) KIT_UPDATE_ARGS=--own \
    ECO_RULES=$(CLOSE_VIEWS)/rules.openrcx.sky130A ECO_VARIANT=close ECO_WORK=$(CLOSE_WORK) \
    ECO_CHECKS=build/close_checks ECO_NO_BANNED=1 ECO_FREE_GRID=0

.PHONY: close close-run close-final close-report close-late close-checks

close:
	$(CLOSE_STAGE) eco

close-run:
	$(CLOSE_STAGE) eco-run

close-final:
	$(CLOSE_STAGE) eco-final

close-report:
	$(CLOSE_STAGE) eco-extract eco-report

# Time the closed database under the late kit update's rules
close-late: kit-update
	$(call extract,$(CLOSE_RESULTS)/6_final.odb,$(ECO_RULES).max.calibre,$(ECO_RULES).min.calibre,$(CLOSE_WORK)/late_spef)
	set -o pipefail; REPORT_DB=$(CLOSE_RESULTS)/6_final.odb REPORT_LABEL=late REPORT_SPEF=$(CLOSE_WORK)/late_spef REPORT_VIEWS=$(KIT_UPDATE) \
	    $(OPENROAD) -threads $(ECO_THREADS) eco/report.tcl 2>&1 | tee $(CLOSE_WORK)/report_late.log

close-checks:
	$(CLOSE_STAGE) eco-checks
