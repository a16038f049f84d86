# Base closure stage targets

CLOSE_VIEWS := $(CURDIR)/build/kit_own
CLOSE_WORK := $(CURDIR)/build/close

# Run the ECO targets with the kit's own views into the variant close
CLOSE_STAGE = $(MAKE) --no-print-directory KIT_UPDATE=$(CLOSE_VIEWS) KIT_UPDATE_ARGS=--own \
    ECO_RULES=$(CLOSE_VIEWS)/rules.openrcx.sky130A ECO_VARIANT=close ECO_WORK=$(CLOSE_WORK) \
    ECO_CHECKS=build/close_checks ECO_NO_BANNED=1

.PHONY: close close-run close-final close-report close-late close-checks

close:
	$(CLOSE_STAGE) eco

close-run:
	$(CLOSE_STAGE) eco-run

close-final:
	$(CLOSE_STAGE) eco-final

close-report:
	$(CLOSE_STAGE) eco-extract eco-report

# The closed database under the late kit update's rules, next to the base under them
close-late:
	$(MAKE) --no-print-directory ECO_VARIANT=close ECO_WORK=$(CLOSE_WORK)/late eco-extract-base eco-extract eco-report

close-checks:
	$(CLOSE_STAGE) eco-checks
