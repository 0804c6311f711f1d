# Hand-off views

VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_SDC = $(addprefix constraints/davao_tas_,func.sdc shift.sdc powerdown.sdc clocks.sdc \
	derates.sdc control.sdc ports.sdc crossings.sdc)

.PHONY: views clock-arrival

# Write SPEF and Liberty of each corner in a session of its own, the
# abstract and netlist in the first, then copy the rest and check the views
# The final database is built only when there is none, because ORFS judges
# its stages by date and would rebuild them all after any newer RTL file.
views: $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	[ -f $(RESULTS)/6_final.gds ] || $(MAKE) --no-print-directory gds
	mkdir -p $(VIEWS)/constraints
	set -o pipefail; for corner in $(VIEW_CORNERS); do \
	  $(VARS) VIEW_CORNER=$$corner VIEW_ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	    DAVAO_CONSTRAINTS=$(CURDIR)/constraints \
	    openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/scripts/write_views.tcl \
	    2>&1 | tee $(VIEWS)/views_$$corner.log | grep "^views:\|ERROR" || exit 1; \
	  test -s $(VIEWS)/davao_tas_$$corner.lib || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/davao_tas.gds
	cp $(VIEW_SDC) $(VIEWS)/constraints/
	cp flow/davao_tas.upf $(VIEWS)/
	$(MAKE) --no-print-directory -C checks pin_order LEF=$(VIEWS)/davao_tas.lef
	$(MAKE) --no-print-directory -C checks tm2_spacing GDS=$(VIEWS)/davao_tas.gds
	$(MAKE) --no-print-directory -C checks liberty_arcs VIEWS=$(VIEWS)
	@echo "views: written to $(VIEWS)"

# Clock arrival at every register of each clock at each corner, on the final
# database and the views' extracted parasitics (scripts/clock_arrival.tcl);
# run after the views, with the RESULTS they were made from
clock-arrival: $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	set -o pipefail; for corner in $(VIEW_CORNERS); do \
	  $(VARS) ARRIVAL_CORNER=$$corner ARRIVAL_ODB=$(RESULTS)/6_final.odb \
	    ARRIVAL_SPEF=$(VIEWS)/davao_tas_$$corner.spef DAVAO_CONSTRAINTS=$(CURDIR)/constraints \
	    openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/scripts/clock_arrival.tcl \
	    2>&1 | tee $(VIEWS)/clock_arrival_$$corner.log | grep -A5 "^clock_arrival:\|FAIL" || exit 1; \
	  grep -q "^PASS clock_arrival" $(VIEWS)/clock_arrival_$$corner.log || exit 1; \
	done
