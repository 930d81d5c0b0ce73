# Back-end stages, from the placed database to GDS and the hand-off views
#
# Each stage keeps a stamp with the hashes of its inputs' content and is redone
# only when that changes, not when a file is merely newer. A stage that fails
# moves the database that it wrote to NAME.odb.failed, for a look.

BACKEND_DIR ?= build/backend
FLOW_DIR ?= build/flow
PLACE_ODB ?= $(FLOW_DIR)/place.odb
OPENROAD ?= openroad -no_init -no_splash -exit
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
VIEWS_DIR ?= $(BACKEND_DIR)/views
SIGNOFF_DIR ?= build/signoff

BACKEND_COMMON := flow/settings.tcl flow/synchronizers.tcl flow/backend_setup.tcl $(sort $(wildcard constraints/*.sdc))

.PHONY: cts groute droute route eco eco_hold eco_vt finish gds views check-views check-views-cases scan_shift clock_skew scan_enable_tree backend backend_cases pictures hold_classes hold-classes clock_breakdown FORCE

cts: $(BACKEND_DIR)/cts.odb
groute: $(BACKEND_DIR)/groute.odb
droute route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/eco.odb
eco_hold: $(BACKEND_DIR)/eco_hold.odb
eco_vt: $(BACKEND_DIR)/eco_vt.odb
finish: $(BACKEND_DIR)/final.odb
gds: $(BACKEND_DIR)/final.gds
views: $(BACKEND_DIR)/views.stamp
scan_shift: $(BACKEND_DIR)/scan_shift.stamp
clock_skew: $(BACKEND_DIR)/clock_skew.stamp
# The own checks (scan_shift, clock_skew) run from scripts/signoff_all.sh, which
# goes on when one fails; as prerequisites here a failing one stopped make signoff.
backend: gds views
pictures: $(BACKEND_DIR)/clock.png $(BACKEND_DIR)/route.png

$(BACKEND_DIR):
	mkdir -p $@

# The hashes of a stage's inputs, rewritten only when they change
define inputs_of
$(BACKEND_DIR)/$(1).inputs: $(2) FORCE | $(BACKEND_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call inputs_of,cts,flow/cts.tcl flow/scan_restitch.tcl $(BACKEND_COMMON) $(PLACE_ODB)))
$(eval $(call inputs_of,groute,flow/groute.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/cts.odb))
$(eval $(call inputs_of,droute,flow/droute.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/groute.odb))
$(eval $(call inputs_of,eco,flow/eco.tcl flow/eco_setup.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/route.odb))
$(eval $(call inputs_of,eco_hold,flow/eco_hold.tcl flow/eco_setup.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/eco.odb $(BACKEND_DIR)/eco_after.spef))
$(eval $(call inputs_of,eco_vt,flow/eco_vt.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/eco_hold.odb $(BACKEND_DIR)/eco_hold.spef))
$(eval $(call inputs_of,finish,flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/eco_vt.odb))
$(eval $(call inputs_of,gds,flow/gds.py $(BACKEND_DIR)/final.odb))
$(eval $(call inputs_of,views,flow/views.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/final.odb))
$(eval $(call inputs_of,scan_shift,scripts/scan_shift.sh $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/scan_chains.txt))
$(eval $(call inputs_of,clock_skew,scripts/clock_skew.tcl $(BACKEND_COMMON) $(BACKEND_DIR)/final.odb))

# One OpenROAD stage: $(1) script, $(2) log name, $(3) environment
define openroad_stage
	@echo "$(2): $(1), log in $(BACKEND_DIR)/$(2).log"
	@if BACKEND_DIR=$(BACKEND_DIR) $(3) $(OPENROAD) $(1) > $(BACKEND_DIR)/$(2).log 2>&1; then \
	  grep '^STAGE' $(BACKEND_DIR)/$(2).log || true; \
	else \
	  tail -30 $(BACKEND_DIR)/$(2).log; \
	  if [ -f $@ ] && [ $@ -nt $< ]; then mv -f $@ $@.failed; fi; \
	  exit 1; \
	fi
endef

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.inputs
	$(call openroad_stage,flow/cts.tcl,cts,CTS_INPUT=$(PLACE_ODB))

# The tree stage stitches the chains again by clock branch and writes their
# list from its own database; it deletes the old list when it starts.
$(BACKEND_DIR)/scan_chains.txt: $(BACKEND_DIR)/cts.odb
	@test -s $@

$(BACKEND_DIR)/groute.odb: $(BACKEND_DIR)/groute.inputs
	$(call openroad_stage,flow/groute.tcl,groute,)

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/droute.inputs
	$(call openroad_stage,flow/droute.tcl,droute,)

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.inputs
	$(call openroad_stage,flow/eco.tcl,eco,)

# The ECO also writes the SPEF that eco_vt reads. Without a rule of its own,
# make took the file's absence from before the ECO ran and stopped ("No rule
# to make target") in both clean-checkout runs of this flow.
$(BACKEND_DIR)/eco_after.spef: $(BACKEND_DIR)/eco.odb
	@test -s $@

$(BACKEND_DIR)/eco_hold.odb: $(BACKEND_DIR)/eco_hold.inputs
	$(call openroad_stage,flow/eco_hold.tcl,eco_hold,)

# eco_hold writes the SPEF that eco_vt reads
$(BACKEND_DIR)/eco_hold.spef: $(BACKEND_DIR)/eco_hold.odb
	@test -s $@

$(BACKEND_DIR)/eco_vt.odb: $(BACKEND_DIR)/eco_vt.inputs
	$(call openroad_stage,flow/eco_vt.tcl,eco_vt,)

# finish also writes final.def and final.v
$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/finish.inputs
	$(call openroad_stage,flow/finish.tcl,finish,)

$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/gds.inputs
	$(KLAYOUT_PYTHON) flow/gds.py $(BACKEND_DIR)/final.def $@ > $(BACKEND_DIR)/gds.log 2>&1 || { cat $(BACKEND_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(BACKEND_DIR)/gds.log

# The views folder points to the GDS, which the gds stage writes with fill.
$(BACKEND_DIR)/views.stamp: $(BACKEND_DIR)/views.inputs | $(BACKEND_DIR)/final.gds
	$(call openroad_stage,flow/views.tcl,views,)
	ln -sf ../final.gds $(BACKEND_DIR)/views/macoma_rast.gds
	@cp $< $@

# Pictures: the clock tree over the placement, and the routed layout
$(BACKEND_DIR)/clock.png: $(BACKEND_DIR)/cts.odb flow/backend_picture.tcl
	BACKEND_DIR=$(BACKEND_DIR) PICTURE_KIND=clock QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/backend_picture.tcl > $(BACKEND_DIR)/picture_clock.log 2>&1

$(BACKEND_DIR)/route.png: $(BACKEND_DIR)/final.odb flow/backend_picture.tcl
	BACKEND_DIR=$(BACKEND_DIR) PICTURE_KIND=route QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/backend_picture.tcl > $(BACKEND_DIR)/picture_route.log 2>&1

# Own checks on the final layout
$(BACKEND_DIR)/scan_shift.stamp: $(BACKEND_DIR)/scan_shift.inputs
	scripts/scan_shift.sh $(BACKEND_DIR)/final.v $(BACKEND_DIR)/scan_chains.txt $(BACKEND_DIR)/scan_shift
	@cp $< $@

$(BACKEND_DIR)/clock_skew.stamp: $(BACKEND_DIR)/clock_skew.inputs
	SKEW_ODB=$(BACKEND_DIR)/final.odb $(OPENROAD) scripts/clock_skew.tcl
	@cp $< $@

# The scan enable tree's delay and the window for scan_en in shift mode, which
# the shift constraints hold by case analysis
scan_enable_tree: | $(BACKEND_DIR)
	TREE_ODB=$(BACKEND_DIR)/final.odb TREE_SPEF=$(BACKEND_DIR)/final.spef $(OPENROAD) scripts/scan_enable_tree.tcl

# The own checks on the cases made to fail them; this target passes when each check fails.
backend_cases: | $(BACKEND_DIR)
	@for case in polarity lost_bit; do \
	  if SCAN_TOP=chain_top scripts/scan_shift.sh tests/cases/scan_shift_$$case/chain.v tests/cases/scan_shift_$$case/chains.txt \
	       $(BACKEND_DIR)/cases/scan_shift_$$case > $(BACKEND_DIR)/cases_scan_shift_$$case.log 2>&1; then \
	    echo "scan_shift passed on tests/cases/scan_shift_$$case"; exit 1; \
	  else grep '^chain' $(BACKEND_DIR)/cases_scan_shift_$$case.log; fi; \
	done
	@if SKEW_NETLIST=tests/cases/clock_skew_unbalanced/unbalanced.v SKEW_TOP=unbalanced \
	     SKEW_SDC=tests/cases/clock_skew_unbalanced/unbalanced.sdc $(OPENROAD) scripts/clock_skew.tcl \
	     > $(BACKEND_DIR)/cases_clock_skew.log 2>&1; then \
	  echo "clock_skew passed on tests/cases/clock_skew_unbalanced"; exit 1; \
	else grep 'FAIL skew' $(BACKEND_DIR)/cases_clock_skew.log; fi
	@if tclsh scripts/vt_share.tcl tests/cases/vt_share_slvt/netlist.v > $(BACKEND_DIR)/cases_vt_share.log 2>&1; then \
	  echo "vt_share passed on tests/cases/vt_share_slvt"; exit 1; \
	else grep 'FAIL' $(BACKEND_DIR)/cases_vt_share.log; fi
	@if tclsh scripts/synchronizer_cells.tcl tests/cases/synchronizer_rvt/netlist.v > $(BACKEND_DIR)/cases_synchronizer_cells.log 2>&1; then \
	  echo "synchronizer_cells passed on tests/cases/synchronizer_rvt"; exit 1; \
	else grep 'FAIL' $(BACKEND_DIR)/cases_synchronizer_cells.log; fi
	@# The scan enable report on the floorplan, which has no scan flops yet
	@if TREE_ODB=$(FLOW_DIR)/floorplan.odb $(OPENROAD) scripts/scan_enable_tree.tcl > $(BACKEND_DIR)/cases_scan_enable_tree.log 2>&1; then \
	  echo "scan_enable_tree passed on $(FLOW_DIR)/floorplan.odb"; exit 1; \
	else grep 'FAIL only' $(BACKEND_DIR)/cases_scan_enable_tree.log; fi
	@# The skew check on the final layout with its parasitics left unread
	@test -f $(BACKEND_DIR)/final.odb || { echo "backend_cases: no $(BACKEND_DIR)/final.odb for the skew check's parasitics case"; exit 1; }
	@if SKEW_SKIP_SPEF=1 SKEW_CORNERS=SS SKEW_ODB=$(BACKEND_DIR)/final.odb $(OPENROAD) scripts/clock_skew.tcl \
	     > $(BACKEND_DIR)/cases_clock_skew_parasitics.log 2>&1; then \
	  echo "clock_skew passed with its parasitics unread"; exit 1; \
	else grep 'FAIL .* without parasitics' $(BACKEND_DIR)/cases_clock_skew_parasitics.log; fi
	@echo "backend_cases: every own check failed its bad case"

# Hold buffers of the tree stage by the class of their endpoints, and the hold
# of those endpoints before repair; then the placed database, which has no hold
# buffers, where the script must fail. Reads the tree stage's databases as they
# are and rebuilds nothing.
hold_classes hold-classes: | $(BACKEND_DIR)
	@test -f $(BACKEND_DIR)/cts.odb -a -f $(BACKEND_DIR)/cts_balanced.odb || \
	  { echo "hold_classes: no $(BACKEND_DIR)/cts.odb or $(BACKEND_DIR)/cts_balanced.odb"; exit 1; }
	@HOLD_ODB=$(BACKEND_DIR)/cts.odb HOLD_OUT=$(BACKEND_DIR)/hold_endpoints.txt $(OPENROAD) scripts/hold_classes.tcl \
	  > $(BACKEND_DIR)/hold_classes.log 2>&1 || { tail -5 $(BACKEND_DIR)/hold_classes.log; exit 1; }
	@sed -n '/^hold_classes: endpoints by class/,/^hold_classes: largest/p' $(BACKEND_DIR)/hold_classes.log
	@HOLD_ODB=$(BACKEND_DIR)/cts_balanced.odb HOLD_ENDPOINTS=$(BACKEND_DIR)/hold_endpoints.txt $(OPENROAD) scripts/hold_classes.tcl \
	  > $(BACKEND_DIR)/hold_classes_before.log 2>&1 || { tail -5 $(BACKEND_DIR)/hold_classes_before.log; exit 1; }
	@sed -n '/^hold_classes: endpoints by class/,/^hold_classes: largest class without/p' $(BACKEND_DIR)/hold_classes_before.log
	@if HOLD_ODB=$(PLACE_ODB) HOLD_OUT=$(BACKEND_DIR)/cases_hold_endpoints.txt $(OPENROAD) scripts/hold_classes.tcl \
	     > $(BACKEND_DIR)/cases_hold_classes.log 2>&1; then \
	  echo "hold_classes passed on $(PLACE_ODB), which has no hold buffers"; exit 1; \
	else grep 'hold_classes: FAIL no hold buffers' $(BACKEND_DIR)/cases_hold_classes.log; fi

# Register clock arrival by segment at SS and FF, from the tree stage's
# databases with placement parasitics and the final layout with its SPEF; then
# the placed database, which has no tree, where the script must fail.
clock_breakdown: | $(BACKEND_DIR)
	@for stage in cts_tree cts_balanced cts final; do \
	  test -f $(BACKEND_DIR)/$$stage.odb || { echo "clock_breakdown: no $(BACKEND_DIR)/$$stage.odb"; exit 1; }; \
	  spef=; if [ $$stage = final ]; then spef=$(BACKEND_DIR)/final.spef; fi; \
	  if BACKEND_DIR=$(BACKEND_DIR) BREAKDOWN_ODB=$(BACKEND_DIR)/$$stage.odb BREAKDOWN_SPEF=$$spef \
	       BREAKDOWN_OUT=$(BACKEND_DIR)/clock_breakdown_$$stage.txt $(OPENROAD) scripts/clock_breakdown.tcl \
	       > $(BACKEND_DIR)/clock_breakdown_$$stage.log 2>&1; then \
	    grep 'registers on clk' $(BACKEND_DIR)/clock_breakdown_$$stage.log; \
	  else tail -5 $(BACKEND_DIR)/clock_breakdown_$$stage.log; exit 1; fi; \
	done
	@if BACKEND_DIR=$(BACKEND_DIR) BREAKDOWN_CORNERS=SS BREAKDOWN_ODB=$(PLACE_ODB) BREAKDOWN_OUT=$(BACKEND_DIR)/cases_clock_breakdown.txt \
	     $(OPENROAD) scripts/clock_breakdown.tcl > $(BACKEND_DIR)/cases_clock_breakdown.log 2>&1; then \
	  echo "clock_breakdown passed on $(PLACE_ODB), which has no clock tree"; exit 1; \
	else grep 'FAIL no clock tree' $(BACKEND_DIR)/cases_clock_breakdown.log; fi

# Read-back of the views: the GDS against the LEF, then at SS and FF the LEF and
# Liberty in a small top and the netlist with its SPEF, each under the hand-off
# func SDC, with port slacks held to sign-off's of the same layout. It runs after
# the signoff command, whose timing tables it reads.
check-views:
	$(KLAYOUT_PYTHON) scripts/check_views_gds.py $(VIEWS_DIR)/macoma_rast.lef $(VIEWS_DIR)/macoma_rast.gds
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAMP=$(BACKEND_DIR)/views.stamp SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  VIEWS_CHECK_DIR=$(BACKEND_DIR)/views_check/$(notdir $(VIEWS_DIR)) $(OPENROAD) scripts/check_views.tcl

# The read-back on two bad views, which it must fail: the LEF with one pin
# renamed, and the FF Liberty cut short. Each case is the built views with the
# one file replaced.
check-views-cases:
	@rm -rf $(BACKEND_DIR)/cases/views_pin_renamed $(BACKEND_DIR)/cases/views_liberty_cut
	@for case in views_pin_renamed views_liberty_cut; do \
	  mkdir -p $(BACKEND_DIR)/cases/$$case; \
	  for file in $(abspath $(VIEWS_DIR))/*; do ln -s $$file $(BACKEND_DIR)/cases/$$case/; done; \
	done
	@test -s $(VIEWS_DIR)/macoma_rast.lef && test -s $(VIEWS_DIR)/macoma_rast_FF.lib
	rm $(BACKEND_DIR)/cases/views_pin_renamed/macoma_rast.lef
	sed -e 's/^  PIN tri_valid$$/  PIN tri_valid_b/' -e 's/^  END tri_valid$$/  END tri_valid_b/' \
	  $(VIEWS_DIR)/macoma_rast.lef > $(BACKEND_DIR)/cases/views_pin_renamed/macoma_rast.lef
	rm $(BACKEND_DIR)/cases/views_liberty_cut/macoma_rast_FF.lib
	head -c 300000 $(VIEWS_DIR)/macoma_rast_FF.lib > $(BACKEND_DIR)/cases/views_liberty_cut/macoma_rast_FF.lib
	@for case in views_pin_renamed views_liberty_cut; do \
	  if $(MAKE) --no-print-directory check-views VIEWS_DIR=$(BACKEND_DIR)/cases/$$case > $(BACKEND_DIR)/cases_$$case.log 2>&1; then \
	    echo "check-views passed on $$case"; exit 1; \
	  else grep '^FAIL' $(BACKEND_DIR)/cases_$$case.log; fi; \
	done
	@echo "check-views-cases: the read-back failed both bad views"
