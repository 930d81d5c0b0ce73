# Macoma-RAST build: synthesis through placement, checks, and sign-off entry points

# Yosys's ABC process stalls at the tile output's mapping, with Yosys waiting on
# it, when TERM is unset or dumb (six runs of clean clones, with one or more
# threads); with TERM=xterm the same synthesis takes under four minutes.
export TERM := xterm

FLOW     := build/flow
STAGE    := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads 8
RTL      := $(sort $(wildcard rtl/*.v))
SDC      := constraints/macoma_rast.sdc constraints/macoma_rast.func.sdc constraints/macoma_rast.shift.sdc
SESSION  := flow/settings.tcl flow/synchronizers.tcl flow/common.tcl $(SDC)
PINS     := pins/macoma_rast.north.csv pins/macoma_rast.south.csv pins/macoma_rast.east.csv pins/macoma_rast.west.csv

.PHONY: all synth pin-order floorplan scan pdn global-place place picture early check-floorplan check-floorplan-cases vt-share ci-flow clean-flow signoff

all: place picture

synth:
	$(STAGE) synth $(FLOW)/synth.v $(RTL) flow/synth.tcl flow/unit_cells.tcl flow/settings.tcl -- \
	  yosys -q -l $(FLOW)/logs/synth.yosys.log -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan $(FLOW)/floorplan.odb $(FLOW)/synth.v flow/floorplan.tcl $(PINS) $(SESSION) -- \
	  $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	$(STAGE) scan $(FLOW)/scan.odb $(FLOW)/floorplan.odb flow/scan.tcl $(SESSION) -- \
	  $(OPENROAD) flow/scan.tcl

pdn: scan
	$(STAGE) pdn $(FLOW)/pdn.odb $(FLOW)/scan.odb flow/pdn.tcl $(SESSION) -- \
	  $(OPENROAD) flow/pdn.tcl

global-place: pdn
	$(STAGE) global_place $(FLOW)/global_place.odb $(FLOW)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/reports.tcl $(SESSION) -- \
	  $(OPENROAD) flow/global_place.tcl

place: global-place
	$(STAGE) place $(FLOW)/place.odb $(FLOW)/global_place.odb flow/place.tcl flow/reports.tcl $(SESSION) -- \
	  $(OPENROAD) flow/place.tcl

picture: place
	$(STAGE) picture $(FLOW)/placed.png $(FLOW)/place.odb flow/picture.tcl flow/settings.tcl flow/common.tcl -- \
	  env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl

# Sign-off's early checks (constraints, exceptions, taps) on the placed database
early: place
	signoff run signoff/macoma_rast.toml --early $(FLOW)/place.odb --out build/signoff_early

check-floorplan: place
	FLOOR_DB=$(FLOW)/place.odb FLOOR_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check seen failing on its bad inputs: a settings file with a
# wrong pin side, the placed design with an R90 SRAM, the placed design with
# one pin a track off its written place, and the placed design with the tile
# pins written and placed outside the control channel
check-floorplan-cases: place
	@if FLOOR_DB=$(FLOW)/place.odb FLOOR_SETTINGS=tests/cases/floorplan_pin_side/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/logs/case_pin_side.log 2>&1; then \
	  echo "floorplan_pin_side: the check passed a wrong pin side"; exit 1; fi
	grep "FAIL pin group update" $(FLOW)/logs/case_pin_side.log
	$(OPENROAD) tests/cases/floorplan_r90_sram/turn_sram.tcl > $(FLOW)/logs/case_r90_sram.log 2>&1
	@if FLOOR_DB=$(FLOW)/cases/floorplan_r90_sram.def FLOOR_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl >> $(FLOW)/logs/case_r90_sram.log 2>&1; then \
	  echo "floorplan_r90_sram: the check passed an R90 SRAM"; exit 1; fi
	grep "has orientation R90" $(FLOW)/logs/case_r90_sram.log
	$(OPENROAD) tests/cases/floorplan_pin_moved/move_pin.tcl > $(FLOW)/logs/case_pin_moved.log 2>&1
	@if FLOOR_DB=$(FLOW)/cases/floorplan_pin_moved.def FLOOR_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl >> $(FLOW)/logs/case_pin_moved.log 2>&1; then \
	  echo "floorplan_pin_moved: the check passed a pin off its written place"; exit 1; fi
	grep -F "FAIL pin tri_data[100] off its row" $(FLOW)/logs/case_pin_moved.log
	$(OPENROAD) tests/cases/floorplan_pin_region/shift_tile_pins.tcl > $(FLOW)/logs/case_pin_region.log 2>&1
	@if FLOOR_DB=$(FLOW)/cases/floorplan_pin_region/place.odb FLOOR_SETTINGS=$(FLOW)/cases/floorplan_pin_region/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl >> $(FLOW)/logs/case_pin_region.log 2>&1; then \
	  echo "floorplan_pin_region: the check passed tile pins outside the control channel"; exit 1; fi
	grep -F "ok   pins: all" $(FLOW)/logs/case_pin_region.log
	grep -E "FAIL pin group tile: [0-9]+ of [0-9]+ pins outside" $(FLOW)/logs/case_pin_region.log

# The pin order files are committed; this rewrites them from their generator.
pin-order:
	tclsh scripts/pin_order.tcl

vt-share: synth
	tclsh scripts/vt_share.tcl $(FLOW)/synth.v

# CI: synthesis through global placement. Fails on an unconstrained endpoint or
# any other check_setup finding, on a constraint that matches nothing, on an
# unconnected supply, and through the floorplan check on an illegal macro, a
# pin, layer or chain off its target, or the utilization. The pdn stage stops on
# an open grid or an SRAM or tap off it (check_power_grid);
# scripts/check_supply.tcl, seen failing on an SRAM taken off VDD, finds any
# cell's supply pin off its net.
#
# The floorplan check runs whole on the globally placed database. Its
# utilization there is that of the netlist which the floorplan was sized for,
# before placement's port buffers and repair, and is judged against the same
# band. The cells are not legalized yet, and the placer leaves a few on the
# SRAMs, so with FLOOR_STAGE=global_place the keep-out test judges only the
# blockages and counts those cells; make check-floorplan holds the detailed
# placement to the halo.
ci-flow: global-place vt-share
	test -f $(FLOW)/reports/global_place_check_setup.txt
	@if [ -s $(FLOW)/reports/global_place_check_setup.txt ]; then cat $(FLOW)/reports/global_place_check_setup.txt; \
	  echo "ci-flow: check_setup is not clean"; exit 1; fi
	@if grep -h -E "not found\.|no valid objects" $(FLOW)/logs/floorplan.log $(FLOW)/logs/scan.log $(FLOW)/logs/pdn.log \
	  $(FLOW)/logs/global_place.log; then echo "ci-flow: a constraint matches nothing"; exit 1; fi
	SUPPLY_DB=$(FLOW)/global_place.odb $(OPENROAD) scripts/check_supply.tcl
	SUPPLY_DB=$(FLOW)/global_place.odb $(OPENROAD) tests/cases/supply_open/open_sram_supply.tcl > $(FLOW)/logs/case_supply_open.log 2>&1
	@if SUPPLY_DB=$(FLOW)/cases/supply_open.odb $(OPENROAD) scripts/check_supply.tcl >> $(FLOW)/logs/case_supply_open.log 2>&1; then \
	  echo "supply_open: the check passed an SRAM off VDD"; exit 1; fi
	grep "FAIL .*/VDD is on no net" $(FLOW)/logs/case_supply_open.log
	FLOOR_DB=$(FLOW)/global_place.odb FLOOR_STAGE=global_place FLOOR_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl
	@echo "ci-flow: PASS"

clean-flow:
	rm -rf $(FLOW)

# Full sign-off from a clean checkout: every stage to GDS and the views, then
# the signoff command and the project's own checks (summary in
# build/signoff_all/summary.txt). It takes hours and runs outside CI.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: place picture
	$(MAKE) backend pictures
	scripts/signoff_all.sh $(SIGNOFF_ARGS)

-include model/model.mk
-include flow/backend.mk
include ci.mk
