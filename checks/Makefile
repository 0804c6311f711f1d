# Davao-TAS gate-level checks

PROJECT = $(abspath $(CURDIR)/..)
BUILD = $(PROJECT)/build/checks
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RTL = $(addprefix $(PROJECT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT)/design.json'))['files']))"))

# Paths are taken from the project root when they are not absolute
NETLIST ?=
ODB ?=

.PHONY: all four_state power_cycle scan_shift measure netlist
.PHONY: pin_order liberty_arcs tm2_spacing tm2_chip_straps

# Check scripts write to $(BUILD)/<check> unless WORK is given
export CHECKS_BUILD = $(BUILD)

all: four_state power_cycle scan_shift measure

four_state:
	four_state/run.sh $(NETLIST)

power_cycle:
	power_cycle/run.sh $(NETLIST)

scan_shift:
	scan_shift/run.sh $(NETLIST)

measure:
	measure/run.sh $(ODB)

# Memory BIST through the TAP, on other SRAM models when SRAM_VERILOG is given
.PHONY: mbist
all: mbist

mbist:
	mbist/run.sh $(NETLIST)

# Synthesize a flat netlist from the RTL, for use before the flow has a final one
netlist:
	mkdir -p $(BUILD)/netlist
	cd $(PROJECT) && yosys -q -l $(BUILD)/netlist/yosys.log -p " \
	  read_liberty -lib $(STDCELL_LIB); \
	  $(foreach lib,$(SRAM_LIBS),read_liberty -lib $(lib);) \
	  read_slang $(RTL) --top davao_tas; \
	  synth -top davao_tas -flatten; \
	  splitnets; \
	  rename -wire t:*DFF*; \
	  dfflibmap -liberty $(STDCELL_LIB); \
	  abc -liberty $(STDCELL_LIB); \
	  opt_clean; \
	  write_verilog -noattr $(BUILD)/netlist/davao_tas.v"
	@echo "netlist: $(BUILD)/netlist/davao_tas.v"

# Hand-off views: the abstract's pin order, each Liberty view against the
# final timing of its corner, and TopMetal2 spacing (TM2.bR) on a layout
VIEWS ?= $(PROJECT)/build/views
LEF ?= $(VIEWS)/davao_tas.lef
GDS ?= $(VIEWS)/davao_tas.gds
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

pin_order:
	python3 pin_order/pin_order.py $(LEF) $(PROJECT)/flow/davao_tas.pins

liberty_arcs:
	liberty_arcs/run.sh $(VIEWS)

tm2_spacing:
	$(KLAYOUT_PYTHON) tm2_spacing/tm2_spacing.py $(GDS)

# Antenna ratios on the final layout, each diffusion counted only from the
# metal that joins it to the gate, with the kit's limits
FINAL_GDS ?= $(PROJECT)/build/flow/results/ihp-sg13g2/davao_tas/eco/6_final.gds
.PHONY: antenna_strict

antenna_strict:
	antenna_strict/run.sh $(FINAL_GDS)

# The chip's TopMetal2 straps over the supply taps, as integration notes
# give them
tm2_chip_straps:
	mkdir -p $(BUILD)/tm2_spacing
	$(KLAYOUT_PYTHON) tm2_spacing/chip_straps.py $(PROJECT)/signoff/davao_tas_power.toml $(LEF) \
	  $(BUILD)/tm2_spacing/chip_straps.gds
	$(KLAYOUT_PYTHON) tm2_spacing/tm2_spacing.py $(BUILD)/tm2_spacing/chip_straps.gds
