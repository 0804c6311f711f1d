# Davao-TAS build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD = $(CURDIR)/build
WORK ?= $(BUILD)/flow
RESULTS = $(WORK)/results/ihp-sg13g2/davao_tas/base
LOGS = $(WORK)/logs/ihp-sg13g2/davao_tas/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
# The generated variable file has one line that no shell accepts, so its
# error is dropped
VARS = cd $(FLOW_HOME) && source $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh 2>/dev/null;
OPENROAD = $(VARS) openroad -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route final gds ci-flow check-placed check-floorplan \
	early-signoff placement-image clean-flow views power-sources signoff eco release wire-rc eco-clock

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds: final

# Global placement alone, for CI
$(RESULTS)/3_3_place_gp.odb:
	$(ORFS) floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placed design against the constraints, the supplies and the floorplan
$(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh:
	$(ORFS) vars

check-placed: $(RESULTS)/3_3_place_gp.odb $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	$(OPENROAD) -exit $(CURDIR)/scripts/check_placed.tcl 2>&1 | tee $(LOGS)/check_placed.log
	@! grep -E "not found|matches nothing|^Error" $(LOGS)/check_placed.log
	@grep -q "^Check: pass" $(LOGS)/check_placed.log

check-floorplan: $(RESULTS)/3_3_place_gp.odb $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	$(OPENROAD) -exit $(CURDIR)/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^Floorplan: pass" $(LOGS)/check_floorplan.log

early-signoff: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/davao_tas.toml --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

placement-image: $(RESULTS)/3_3_place_gp.odb $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	$(VARS) PLACED_DEF=$(WORK)/davao_tas_placed.def openroad -no_init -exit $(CURDIR)/scripts/placement_image.tcl
	$(VARS) PLACED_DEF=$(WORK)/davao_tas_placed.def IMAGE=$(BUILD)/davao_tas_placement.png \
		klayout -zz -r $(CURDIR)/scripts/placement_image.py

# Synthesis to global placement with every check, from an empty build
# Every check runs, even after one fails, so that one run reports them all.
ci-flow:
	rm -rf $(WORK)
	$(MAKE) --no-print-directory -k check-placed check-floorplan early-signoff placement-image

clean-flow:
	rm -rf $(WORK)

# Wire parasitics per um of each layer, fitted to the extraction of a routed
# database, written to flow/wire_rc.tcl (a generated file, committed). It
# reads the ECO's first extraction of this build's routed database; name the
# run and commit it came from in WIRE_RC_SOURCE.
WIRE_RC_SOURCE ?= $(error name the run and commit in WIRE_RC_SOURCE)
wire-rc: $(RESULTS)/5_route.odb $(WORK)/results/ihp-sg13g2/davao_tas/eco/eco_before.spef
	openroad -python -no_init -exit $(CURDIR)/scripts/net_lengths.py $(RESULTS)/5_route.odb $(WORK)/net_lengths.txt
	python3 $(CURDIR)/scripts/fit_wire_rc.py $(WORK)/results/ihp-sg13g2/davao_tas/eco/eco_before.spef \
		$(WORK)/net_lengths.txt $(CURDIR)/flow/wire_rc.tcl "$(WIRE_RC_SOURCE)"

# Repair on the routed database, written as the flow variant eco, whose
# finishing steps then give its final database, netlist and GDS
# Each step runs in a session of its own: extraction of the routed database,
# a round of hold repair alone, a recovery, setup and hold repair in scan
# shift mode, kept only within the functional check's bounds, a step that
# repairs pins over the slew and capacitance limits and slow clock sinks,
# kept on its own figures, then up to ECO_ROUNDS - 1 rounds of setup repair
# by sizing and by buffers beside slow single-size gates, driver sizing and
# hold repair (another only after a round that gained), which also answer the
# functional setup that the earlier steps' rerouting moved, a last clock step
# (hold delays off paths that miss setup, buffers for groups of slow clock
# sinks and ahead of registers that macro reads miss) with a hold repair on
# its routed database where it needs one, and antenna diodes with their nets
# routed again.
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/davao_tas/eco
ECO_REPORTS = $(WORK)/reports/ihp-sg13g2/davao_tas/eco
ECO_LOGS = $(WORK)/logs/ihp-sg13g2/davao_tas/eco
ECO_OBJECTS = $(WORK)/objects/ihp-sg13g2/davao_tas/eco
ECO_ROUNDS = 4
ECO_ROUTE_ITERATIONS = 64
ECO_ANTENNA_PASSES = 3
ECO_SESSION = ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	ECO_ANTENNA_PASSES=$(ECO_ANTENNA_PASSES) \
	openroad -no_init -threads $(NUM_CORES) -exit

eco: $(ECO_RESULTS)/6_final.gds

$(RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -rf $(ECO_OBJECTS)
	cp -a $(WORK)/objects/ihp-sg13g2/davao_tas/base $(ECO_OBJECTS)
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_extract.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco_0.log
	set -o pipefail; ( $(VARS) ECO_ROUND=1 $(ECO_SESSION) $(CURDIR)/flow/eco.tcl ) 2>&1 | tee $(ECO_LOGS)/5_4_eco_1.log
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_shift.tcl 2>&1 | tee $(ECO_LOGS)/5_5_eco_shift.log
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_check.tcl 2>&1 | tee $(ECO_LOGS)/5_6_eco_check.log
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_drv.tcl 2>&1 | tee $(ECO_LOGS)/5_6_eco_drv.log
	set -o pipefail; touch $(ECO_RESULTS)/eco_next_round; for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  ( $(VARS) ECO_ROUND=$$round $(ECO_SESSION) $(CURDIR)/flow/eco.tcl ) 2>&1 | \
	    tee $(ECO_LOGS)/5_4_eco_$$round.log || exit 1; \
	  [ -e $(ECO_RESULTS)/eco_next_round ] || break; \
	done
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_last.tcl 2>&1 | tee $(ECO_LOGS)/5_6_eco_last.log
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_last_hold.tcl 2>&1 | tee $(ECO_LOGS)/5_6_eco_last_hold.log
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_antenna.tcl 2>&1 | tee $(ECO_LOGS)/5_7_eco_antenna.log
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds

# Delay ahead of the clock branches of early port registers, on the ECO's
# present database, outside the ECO's sequence
# In trial eco19p it brought fabric_clk's port skew from 0.569 to 0.390 ns but
# setup from -0.486 to -1.006 ns, and its reroute took 21 minutes, so it is
# not in the sequence. Its later bounds (0.45 ns trigger, 0.2 ns before the
# mean, branches at least half early) have not been run.
eco-clock: $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	set -o pipefail; $(VARS) $(ECO_SESSION) $(CURDIR)/flow/eco_clock.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco_clock.log

# Supply taps of the final database, the sign-off's power sources
POWER_TOML = signoff/davao_tas_power.toml

power-sources: eco $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	$(VARS) POWER_ODB=$(ECO_RESULTS)/6_final.odb POWER_TOML=$(CURDIR)/$(POWER_TOML) \
	  openroad -no_init -exit $(CURDIR)/scripts/power_sources.tcl

# The same taps written into the build, which the sign-off compares with the
# committed file
$(BUILD)/davao_tas_power.toml: $(ECO_RESULTS)/6_final.gds $(WORK)/objects/ihp-sg13g2/davao_tas/base/vars.sh
	$(VARS) POWER_ODB=$(ECO_RESULTS)/6_final.odb POWER_TOML=$@ \
	  openroad -no_init -exit $(CURDIR)/scripts/power_sources.tcl

# Flow to GDS, the ECO, the whole sign-off with its record, the project's own
# checks on the final netlist, database and GDS, the hand-off views and the
# clock arrival at every register
# Every step runs even when an earlier one fails, and the target fails if any
# did. The sign-off only reads the final database, so the own checks and the
# views run beside it, and its log follows once all have ended (the sign-off
# took 20 minutes in run route15); the strict antenna check on the GDS runs
# beside them too.
SIGNOFF_LOG = $(BUILD)/signoff_full.log
ANTENNA_LOG = $(BUILD)/antenna_strict.log

signoff: gds
	@failed=0; \
	$(MAKE) --no-print-directory eco || failed=1; \
	$(MAKE) --no-print-directory $(BUILD)/davao_tas_power.toml || failed=1; \
	signoff run signoff/davao_tas.toml --record --out $(BUILD)/signoff/full > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory -C checks antenna_strict FINAL_GDS=$(ECO_RESULTS)/6_final.gds \
	  > $(ANTENNA_LOG) 2>&1 & antenna_pid=$$!; \
	$(MAKE) --no-print-directory -k -C checks four_state power_cycle scan_shift mbist \
	  NETLIST=$(ECO_RESULTS)/6_final.v || failed=1; \
	$(MAKE) --no-print-directory -C checks measure ODB=$(ECO_RESULTS)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory views RESULTS=$(ECO_RESULTS) || failed=1; \
	$(MAKE) --no-print-directory clock-arrival RESULTS=$(ECO_RESULTS) || failed=1; \
	wait $$antenna_pid || failed=1; \
	cat $(ANTENNA_LOG); \
	wait $$signoff_pid || failed=1; \
	cat $(SIGNOFF_LOG); \
	[ $$failed -eq 0 ]

# The release bars, on what make signoff built; nothing may be open
RELEASE_LOG = $(BUILD)/signoff_release.log

release:
	set -o pipefail; signoff run signoff/davao_tas.toml --release --out $(BUILD)/signoff/release 2>&1 | \
	  tee $(RELEASE_LOG)

include verify.mk
include views.mk
