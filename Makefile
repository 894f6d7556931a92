# ============================================================================
# Makefile    Alsephina-MOS build, flow and checks
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
export THREADS

FLOW       := build/flow
OPENROAD   := openroad -no_init -exit
SIGNOFF    := signoff/alsephina_mos.toml

RTL        := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SDC        := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
STAGE_DEPS := flow/load.tcl flow/settings.tcl $(SDC)

.PHONY: ci synth floorplan place
.PHONY: macro_place pin_place scan_replace power_grid global_place scan_stitch detail_place
.PHONY: check-floorplan check-floorplan-bad early image

# ============================================================================
# Continuous integration
# ============================================================================

ci: place check-floorplan check-floorplan-bad early

# ============================================================================
# Synthesis
# ============================================================================

synth: $(FLOW)/synth.v

$(FLOW)/synth.v: design.json $(RTL) flow/synth.tcl flow/settings.tcl flow/abc_delay.script
	mkdir -p $(FLOW)
	TMPDIR=/tmp yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl
	cat $(FLOW)/synth_cells.txt

# ============================================================================
# Floorplan: outline, macros, pins, scan cells, power grid
# ============================================================================

floorplan: $(FLOW)/5_power_grid.odb
macro_place: $(FLOW)/2_macro_place.odb
pin_place: $(FLOW)/3_pin_place.odb
scan_replace: $(FLOW)/4_scan_replace.odb
power_grid: $(FLOW)/5_power_grid.odb

$(FLOW)/1_floorplan.odb: $(FLOW)/synth.v flow/floorplan.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW)/1_floorplan.log

$(FLOW)/2_macro_place.odb: $(FLOW)/1_floorplan.odb flow/macro_place.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/macro_place.tcl 2>&1 | tee $(FLOW)/2_macro_place.log

$(FLOW)/3_pin_place.odb: $(FLOW)/2_macro_place.odb flow/pin_place.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/pin_place.tcl 2>&1 | tee $(FLOW)/3_pin_place.log

$(FLOW)/4_scan_replace.odb: $(FLOW)/3_pin_place.odb flow/scan_replace.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(FLOW)/4_scan_replace.log

$(FLOW)/5_power_grid.odb: $(FLOW)/4_scan_replace.odb flow/power_grid.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(FLOW)/5_power_grid.log

# ============================================================================
# Placement: global, scan chains, repair and legalization
# ============================================================================

place: $(FLOW)/placed.odb
global_place: $(FLOW)/6_global_place.odb
scan_stitch: $(FLOW)/7_scan_stitch.odb
detail_place: $(FLOW)/placed.odb

$(FLOW)/6_global_place.odb: $(FLOW)/5_power_grid.odb flow/global_place.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW)/6_global_place.log

$(FLOW)/7_scan_stitch.odb: $(FLOW)/6_global_place.odb flow/scan_stitch.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(FLOW)/7_scan_stitch.log

$(FLOW)/placed.odb: $(FLOW)/7_scan_stitch.odb flow/detail_place.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(FLOW)/8_detail_place.log

# ============================================================================
# Floorplan and early sign-off checks
# ============================================================================

check-floorplan: $(FLOW)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/check_floorplan.log

# The check must reject a placed design with a port moved to the wrong edge.
check-floorplan-bad: $(FLOW)/placed.odb
	! CHECK_CASE=tests/cases/floorplan/pin_wrong_edge.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(FLOW)/check_floorplan_bad.log
	grep -q "cls_tvalid is on the west edge" $(FLOW)/check_floorplan_bad.log

early: $(FLOW)/placed.odb
	signoff run $(SIGNOFF) -j $(THREADS) --early $(FLOW)/placed.odb --out build/signoff-early

# ============================================================================
# Layout picture
# ============================================================================

image: runs/placed.png

runs/placed.png: $(FLOW)/placed.odb flow/layout_image.py
	klayout -b -r flow/layout_image.py -rd def_file=$(FLOW)/placed.def -rd image_file=$@ -rd width=1600
