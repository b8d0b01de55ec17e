# ============================================================================
# Makefile : flow targets of the arequipa_agc block
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD       := $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
VARIANT     ?= base
NUM_CORES   ?= 8

FLOW_WORK   := $(BUILD)/flow
RESULTS     := $(FLOW_WORK)/results/asap7/arequipa_agc/$(VARIANT)
REPORTS     := $(FLOW_WORK)/reports/asap7/arequipa_agc/$(VARIANT)

VIEWS       := $(BUILD)/views/fakeram_256x128.lib \
               $(BUILD)/views/fakeram_256x64.lib \
               $(BUILD)/views/fakeram_32x46.lib

# ----------------------------------------------------------------------------
# ORFS invocation
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# From the clock tree on, the hold buffers HB1xp67 to HB4xp67 are free. The
# platform's *xp* pattern bars them, and hold repair with plain buffers ran
# out of buffers at -77 ps with 12,000 of them.
XP_CELLS := A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 \
            AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 \
            AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 \
            AOI33xp33 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 \
            NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 \
            NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 \
            OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 \
            OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 \
            OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
DONT_USE_HOLD := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(XP_CELLS)) SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
       $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
SDC        := $(PROJECT_DIR)/flow/arequipa_agc.sdc
CONFIG     := $(PROJECT_DIR)/flow/config.mk
SDC_REL    := flow/arequipa_agc.sdc

# Hook scripts by the stage that sources them
FLOORPLAN_HOOKS := floorplan_size.tcl strip.tcl pins.tcl macro_place.tcl \
                   blockages.tcl pdn.tcl
PLACE_HOOKS     := strip.tcl pins.tcl skip_io.tcl spares.tcl scan_stitch.tcl padding.tcl post_place.tcl
CTS_HOOKS       := clock_tree.tcl padding.tcl post_cts.tcl
ROUTE_HOOKS     := padding.tcl global_route.tcl post_global_route.tcl route_report.tcl
FINAL_HOOKS     := layer_rc.tcl

.PHONY: views flow-synth flow-floorplan flow-place flow-cts flow-route flow-eco flow-vt flow-hold flow-final flow-checks \
        ci-flow clean-flow FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout laid anew gives every file a new date, so each stage depends on
# a stamp that changes only when the content of its inputs changes.
STAMPS := $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_DIR) && sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,views,tools/make_macro_views.py))
$(eval $(call content_stamp,rtl,$(RTL_FILES) design.json flow/config.mk flow/hooks/scan_swap.tcl))
$(eval $(call content_stamp,floorplan,$(SDC_REL) flow/config.mk $(addprefix flow/hooks/,$(FLOORPLAN_HOOKS))))
$(eval $(call content_stamp,place,flow/config.mk $(addprefix flow/hooks/,$(PLACE_HOOKS))))
$(eval $(call content_stamp,cts,$(SDC_REL) flow/config.mk $(addprefix flow/hooks/,$(CTS_HOOKS))))
$(eval $(call content_stamp,route,flow/config.mk $(addprefix flow/hooks/,$(ROUTE_HOOKS))))
$(eval $(call content_stamp,eco,flow/config.mk flow/eco_extract.tcl flow/eco_timing.tcl flow/hooks/padding.tcl))
$(eval $(call content_stamp,vt,flow/config.mk flow/eco_extract.tcl flow/eco_vt.tcl))
$(eval $(call content_stamp,hold,flow/config.mk flow/eco_hold.tcl flow/eco/edit.tcl flow/scan_mux.tcl))
$(eval $(call content_stamp,final,flow/config.mk $(addprefix flow/hooks/,$(FINAL_HOOKS)) tools/release_reserve.py))

# ---- Memory
# The machine has 47 GB. A detailed route takes up to 28 GB (base route,
# hold stage, ECO routes) and a sign-off run up to 18 GB; the own checks and
# the hand-off each open OpenROAD sessions of up to about 10 GB, and the
# other stages stay under 5 GB. In run R023 an ECO route beside a sign-off
# run and a hand-off session was killed for want of memory. So routes and
# sign-off runs take LARGE_LOCK, one at a time, and own checks and hand-off
# sessions take MEDIUM_LOCK, one at a time: at most 28 + 10 + two 5 GB
# stages run together. Two builds on one machine share the locks when both
# name the same LOCK_DIR.
LOCK_DIR    ?= $(BUILD)/locks
LARGE_LOCK  := $(LOCK_DIR)/large.lock
MEDIUM_LOCK := $(LOCK_DIR)/medium.lock
LOCKED_LARGE  = mkdir -p $(LOCK_DIR) && flock $(LARGE_LOCK)
LOCKED_MEDIUM = mkdir -p $(LOCK_DIR) && flock $(MEDIUM_LOCK)

views: $(VIEWS)

$(VIEWS) &: $(STAMPS)/views.sha
	python3 $(PROJECT_DIR)/tools/make_macro_views.py $(BUILD)/views

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# Each stage runs ORFS's unconditional do- targets and leaves its database in
# RESULTS, so a change reruns only the stages after it. ORFS itself would
# resynthesize on every edit of the SDC, which synthesis does not read.
# Synthesis follows the RTL only: after a change of its settings, run
# clean-flow first.
flow-synth:     $(RESULTS)/1_synth.odb
flow-floorplan: $(RESULTS)/2_floorplan.odb
flow-place:     $(RESULTS)/3_place.odb
flow-cts:       $(RESULTS)/4_cts.odb
flow-route:     $(RESULTS)/5_3_fillcell.odb
flow-eco:       $(RESULTS)/5_4_eco.odb
flow-vt:        $(RESULTS)/5_5_vt.odb
flow-hold:      $(RESULTS)/5_6_hold.odb
flow-final:     $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(STAMPS)/rtl.sha $(VIEWS)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	@grep -B1 -A3 "Chip area for top module" $(REPORTS)/synth_stat.txt | head -4

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	cp $(SDC) $(RESULTS)/1_synth.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

# The spare-cell groups of the specification, section 6.9, are placed with
# SPARE_CELLS=1. They are not yet part of the signed-off base.
SPARE_CELLS ?= 0
export SPARE_CELLS

$(STAMPS)/spare_cells.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(SPARE_CELLS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha $(STAMPS)/spare_cells.txt
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

# The tree is judged at every corner before anything is routed.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" do-cts
	$(MAKE) --no-print-directory check-clock CHECK_STAGE=4_cts CHECK_MODES=func

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(LOCKED_LARGE) $(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" do-route
	rm -f $(RESULTS)/5_route.odb

# Setup is repaired on the routed database by threshold swaps, which keep
# every cell's outline and wires.
$(RESULTS)/5_5_vt.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/vt.sha
	rm -f $@ $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=5_5_vt run
	test -f $@

# The last hold misses are mended on the routed database, first by
# threshold swaps back to LVT, which move no wire, then by a delay cell
# each, and only the nets of those cells are routed again
# (flow/eco_hold.tcl). An attempt that stops on a pin without an access
# point lists the pin, and the next attempt, in a session of its own,
# routes that pin's net again.
$(RESULTS)/5_6_hold.odb: $(RESULTS)/5_5_vt.odb $(STAMPS)/hold.sha
	rm -f $@ $(RESULTS)/5_route.odb $(RESULTS)/5_6_hold_pins.txt
	@mkdir -p $(LOCK_DIR); for attempt in 1 2 3; do \
	  if flock $(LARGE_LOCK) env HOLD_ROUTE_LOG=5_6_hold_$$attempt $(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" \
	      RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_hold_$$attempt run; then \
	    break; \
	  fi; \
	  test -s $(RESULTS)/5_6_hold_pins.txt || exit 1; \
	  test $$(wc -l < $(RESULTS)/5_6_hold_pins.txt) -ge $$attempt || exit 1; \
	  test $$attempt -lt 3 || exit 1; \
	  echo "flow-hold: attempt $$attempt stopped on a pin without an access point"; \
	done
	test -f $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_6_hold.odb
	cp $< $@

# The timing ECO with routing (run R020) repairs the routed database, adds
# cells and straps and routes again only the nets that it changed. It left
# router violations and GDS wires missing, so it stays out of make signoff.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	rm -f $@
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

# The spare base's reserve on the response registers (flow/arequipa_agc.sdc)
# is for a stepping to spend, so the final constraints, from which the later
# revisions start, keep only the clock's uncertainty.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_HOLD)" do-finish do-gds
ifeq ($(SPARE_CELLS),1)
	python3 tools/release_reserve.py $(RESULTS)/6_final.sdc || { rm -f $@; exit 1; }
endif

# ----------------------------------------------------------------------------
# Checks on the placed database
# ----------------------------------------------------------------------------

# Each check exits non-zero on a miss, so the target fails on the first one.
# OpenSTA only warns on a name that matches nothing, so its log is searched.
flow-checks:
	cd $(PROJECT_DIR) && RESULTS_DIR=$(RESULTS) openroad -no_init -no_splash \
	  -threads $(NUM_CORES) -exit flow/hooks/ci_checks.tcl > $(REPORTS)/ci_checks.log 2>&1; \
	  status=$$?; cat $(REPORTS)/ci_checks.log; test $$status -eq 0
	! grep -E "STA-(0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359)|not found" $(REPORTS)/ci_checks.log
	cd $(PROJECT_DIR) && CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -exit \
	  tools/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(REPORTS)/check_floorplan.log; test $$status -eq 0

ci-flow: flow-place
	$(MAKE) --no-print-directory flow-checks VARIANT=$(VARIANT)


# ----------------------------------------------------------------------------
# Own checks on any later database
# ----------------------------------------------------------------------------

CHECK_STAGE   ?= 6_final
CHECK_CORNERS ?= slow typical fast
CHECK_MODES   ?= func shift
CHECKS        := $(BUILD)/checks/$(VARIANT)

.PHONY: check-clock check-layout

# Every corner and mode is run, and the target fails after the last one if
# any of them missed.
check-clock:
	@mkdir -p $(CHECKS); status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS)/clock_$(CHECK_STAGE)_$${mode}_$${corner}.log; \
	  (cd $(PROJECT_DIR) && CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb CHECK_CORNER=$$corner \
	    CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash \
	    -threads $(NUM_CORES) -exit tools/check_clock_tree.tcl) > $$log 2>&1 || status=1; \
	  grep -E "^(check_clock_tree|  )" $$log; \
	done; done; exit $$status

check-layout:
	@mkdir -p $(CHECKS)
	cd $(PROJECT_DIR) && CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb openroad -no_init -no_splash \
	  -exit tools/check_floorplan.tcl > $(CHECKS)/layout_$(CHECK_STAGE).log 2>&1; \
	  status=$$?; cat $(CHECKS)/layout_$(CHECK_STAGE).log; test $$status -eq 0

# ----------------------------------------------------------------------------
# Tests and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/arequipa_agc.toml
SIGNOFF_OUT    := $(BUILD)/signoff

.PHONY: test-model test-cases test-tools signoff-function signoff-early early-run xcheck scan-sim scan-run \
        ci ci-function ci-layout

# Model checks against hand-computed values
test-model:
	cd $(PROJECT_DIR) && python3 -m pytest -q model/test_model.py

# The committed vectors are the generator's output
test-cases:
	cd $(PROJECT_DIR) && python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r $(PROJECT_DIR)/tests/cases $(BUILD)/cases

# Lock, design file, testbench on the RTL, mutants and coverage
signoff-function:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/function

# Constraints and taps of the placed database in both modes
signoff-early: flow-place
	$(MAKE) --no-print-directory early-run

early-run:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb \
	  --out $(SIGNOFF_OUT)/early

# No control output unknown after reset (four-state, Icarus)
xcheck:
	cd $(PROJECT_DIR) && bash tools/xcheck_sim.sh

# A pattern through every scan chain of the newest flow database
scan-sim: flow-place
	$(MAKE) --no-print-directory scan-run

scan-run:
	cd $(PROJECT_DIR) && bash tools/scan_shift_sim.sh

# The function checks and the layout checks share no file, so they run side
# by side: the flow at NUM_CORES threads, the function group on the rest.
# Each group stops at its first failure, and the target fails if either does.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-layout

ci-function: test-model test-cases test-tools xcheck signoff-function

# The project's own scripts on inputs that their tests write
test-tools:
	sh tests/tools/release_reserve_test.sh $(BUILD)/tests/release_reserve

ci-layout: ci-flow
	$(MAKE) --no-print-directory -j2 --output-sync=target early-run scan-run

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_ODB ?= $(RESULTS)/3_place.odb

.PHONY: picture

# Writes build/pictures/layout.png, which is copied to runs/ by hand
picture:
	mkdir -p $(BUILD)/pictures
	cd $(PROJECT_DIR) && PICTURE_ODB=$(PICTURE_ODB) PICTURE_DUMP=$(BUILD)/pictures/layout.txt \
	  openroad -no_init -no_splash -exit tools/layout_picture.tcl > $(BUILD)/pictures/layout.log 2>&1
	python3 $(PROJECT_DIR)/tools/layout_picture.py $(BUILD)/pictures/layout.txt $(BUILD)/pictures/layout.png


# ----------------------------------------------------------------------------
# Revisions B and C
# ----------------------------------------------------------------------------

# Each revision is the tracked tree with the patches of its own and every
# earlier revision applied to a copy under build/eco. Within a folder the
# RTL patch goes first, then the test patch, then any other in name order.
# A patch that does not apply exactly stops the target. The copy is made
# again only when the content of a tracked file that it depends on changes.
REV           ?= B
rev           := $(shell echo $(REV) | tr A-Z a-z)
ECO_REVISIONS := B C
METAL_REVISIONS := D
ECO_FOLDERS_B := eco/b
ECO_FOLDERS_C := eco/b eco/c
ECO_FOLDERS_D := eco/d
ECO_MODELS    := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
                 tb/models/fakeram_256x64.sv tb/models/fakeram_32x46.sv
ECO_CORES     ?= 4

eco_patches = $(foreach folder,$(addprefix $(PROJECT_DIR)/,$(ECO_FOLDERS_$(1))), \
                $(wildcard $(folder)/rtl.patch) $(wildcard $(folder)/test.patch) \
                $(sort $(filter-out %/rtl.patch %/test.patch,$(wildcard $(folder)/*.patch))))

# Revision B starts from the base database, C from B's and D from the
# base's. BASE_DIR names another start for revision REV: a folder with
# 6_final.odb, 6_final.gds, 6_final.sdc and the 1_synth.odb that the
# database implements.
BASE_RESULTS  := $(FLOW_WORK)/results/asap7/arequipa_agc/base
ECO_RESULTS_B := $(FLOW_WORK)/results/asap7/arequipa_agc/eco_b
ECO_RESULTS_C := $(FLOW_WORK)/results/asap7/arequipa_agc/eco_c
START_B       := $(if $(and $(BASE_DIR),$(filter B,$(REV))),$(BASE_DIR),$(BASE_RESULTS))
START_C       := $(if $(and $(BASE_DIR),$(filter C,$(REV))),$(BASE_DIR),$(ECO_RESULTS_B))
ECO_RESULTS_D := $(FLOW_WORK)/results/asap7/arequipa_agc/eco_d
START_D       := $(if $(and $(BASE_DIR),$(filter D,$(REV))),$(BASE_DIR),$(BASE_RESULTS))

ECO_TREE      := $(BUILD)/eco/$(REV)
ECO_RESULTS   := $(ECO_RESULTS_$(REV))

eco_orfs = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
           WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco_$(1) NUM_CORES=$(ECO_CORES) \
           DONT_USE_CELLS="$(DONT_USE)"

$(eval $(call content_stamp,eco_edit,flow/config.mk flow/eco/eco.tcl flow/eco/edit.tcl flow/scan_mux.tcl \
  flow/eco/equivalence.tcl flow/eco/signature.tcl flow/eco/simulation.tcl))
$(eval $(call content_stamp,eco_route,flow/config.mk flow/eco/eco_route.tcl flow/eco/edit.tcl flow/scan_mux.tcl))

# ---- Stages of one revision
# $(1) is the revision, $(2) its variant's suffix. Revision C's record
# flip-flops missed setup at SS after its route (by 14 ps in E008, by
# 154 ps in R032, where the edit's delay cells before them took 150 ps),
# so C's routed database takes the base flow's threshold swaps
# (flow/eco_vt.tcl), then the base flow's hold stage (flow/eco_hold.tcl),
# which gives delay cells on paths under the setup margin a smaller size
# where hold allows and routes only their nets again, then, on a new
# extraction, the swap of delay cells to SLVT where setup still needs it
# (flow/eco/eco_vt_delay.tcl). B met setup without them.
ECO_VT_REVISIONS := C
$(eval $(call content_stamp,vt_delay,flow/config.mk flow/eco/eco_vt_delay.tcl))

define eco_copy
$(STAMPS)/eco_tree_$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_DIR) && { git ls-files -z -- . ':!runs' ':!README.md' ':!eco'; \
	  git ls-files -z -- $(ECO_FOLDERS_$(1)); } | xargs -0 sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The copy's own build folder is kept, so that its synthesis runs again
# only when the content of its inputs changes.
$(BUILD)/eco/$(1)/.tree: $(STAMPS)/eco_tree_$(1).sha
	mkdir -p $(BUILD)/eco/$(1)
	find $(BUILD)/eco/$(1) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	cd $(PROJECT_DIR) && git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(BUILD)/eco/$(1)
	@set -e; for patch in $(call eco_patches,$(1)); do \
	  echo "eco-tree: applying $$$${patch#$(PROJECT_DIR)/}"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BUILD)/eco/$(1) -i $$$$patch; \
	done
	touch $$@

# Synthesis of the patched RTL with the flow's own settings, in the copy's
# own build folder
$(BUILD)/eco/$(1)/build/flow/results/asap7/arequipa_agc/base/1_synth.odb: $(BUILD)/eco/$(1)/.tree
	$(MAKE) -j1 --no-print-directory -C $(BUILD)/eco/$(1) flow-synth NUM_CORES=$(ECO_CORES)
	test -f $$@

# Sign-off reads sources from the project's root, so the revision's design
# file names the patched copy's files by their path from there, and every
# bench run reads the copy's own test cases.
$(BUILD)/eco/design_$(1).json: $(BUILD)/eco/$(1)/.tree
	python3 -c 'import json; \
	  d = json.load(open("$(BUILD)/eco/$(1)/design.json")); tree = "build/eco/$(1)/"; \
	  d["files"] = [tree + f for f in d["files"]]; d["inc"] = [tree + f for f in d["inc"]]; \
	  d["bench"]["files"] = [tree + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [tree + f for f in d["bench"]["inc"]]; \
	  d["bench"]["data"] = [tree + f for f in d["bench"]["data"]]; \
	  d["bench"]["plusargs"] = [p + " +cases=" + tree + "tests/cases/" for p in d["bench"]["plusargs"]]; \
	  d["spec"] = tree + d["spec"]; d["model"] = tree + d["model"]; \
	  json.dump(d, open("$$@.new", "w"), indent=2)'
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

endef

define eco_stages
# The change on the start's routed database, saved before detailed
# routing. The patched netlist is kept beside it as the variant's synthesis.
$(ECO_RESULTS_$(1))/5_eco_edit.odb: $(BUILD)/eco/$(1)/build/flow/results/asap7/arequipa_agc/base/1_synth.odb \
    $(START_$(1))/6_final.gds $(STAMPS)/eco_edit.sha $(VIEWS)
	rm -f $$@ $(ECO_RESULTS_$(1))/6_final.gds $(BUILD)/judge/$(1).pass $(BUILD)/judge/$(1).line
	mkdir -p $(ECO_RESULTS_$(1))
	cp $(BUILD)/eco/$(1)/build/flow/results/asap7/arequipa_agc/base/1_synth.odb \
	  $(BUILD)/eco/$(1)/build/flow/results/asap7/arequipa_agc/base/1_2_yosys.v $(ECO_RESULTS_$(1))/
	ECO_BASE=$(START_$(1)) ECO_REVISION=$(2) $(call eco_orfs,$(2)) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	test -f $$@

# Detailed route and fill. An attempt that stops on a pin without an
# access point lists the pin, and the next attempt, in a session of its
# own, routes that cell's nets again.
$(ECO_RESULTS_$(1))/5_3_fillcell.odb: $(ECO_RESULTS_$(1))/5_eco_edit.odb $(STAMPS)/eco_route.sha
	rm -f $$@ $(ECO_RESULTS_$(1))/5_eco_route_pins.txt
	@mkdir -p $(LOCK_DIR); for attempt in 1 2 3; do \
	  if flock $(LARGE_LOCK) env ECO_BASE=$(START_$(1)) ECO_ROUTE_LOG=5_eco_route_$$$$attempt $(call eco_orfs,$(2)) \
	      RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_$$$$attempt run; then \
	    break; \
	  fi; \
	  test -s $(ECO_RESULTS_$(1))/5_eco_route_pins.txt || exit 1; \
	  test $$$$(wc -l < $(ECO_RESULTS_$(1))/5_eco_route_pins.txt) -ge $$$$attempt || exit 1; \
	  test $$$$attempt -lt 3 || exit 1; \
	  echo "eco-route: revision $(1), attempt $$$$attempt stopped on a pin without an access point"; \
	done
	test -f $$@

$(ECO_RESULTS_$(1))/5_route.odb: $(ECO_RESULTS_$(1))/5_3_fillcell.odb \
    $(if $(filter $(1),$(ECO_VT_REVISIONS)),$(STAMPS)/vt.sha $(STAMPS)/hold.sha $(STAMPS)/vt_delay.sha)
	rm -f $$@ $(ECO_RESULTS_$(1))/5_5_vt.odb $(ECO_RESULTS_$(1))/5_6_hold.odb $(ECO_RESULTS_$(1))/5_7_vt_delay.odb
ifneq ($(filter $(1),$(ECO_VT_REVISIONS)),)
	ln -sf 5_3_fillcell.odb $(ECO_RESULTS_$(1))/5_2_route.odb
	$(call eco_orfs,$(2)) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(call eco_orfs,$(2)) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt run
	rm -f $(ECO_RESULTS_$(1))/5_6_hold_pins.txt
	@mkdir -p $(LOCK_DIR); for attempt in 1 2 3; do \
	  if flock $(LARGE_LOCK) env HOLD_ROUTE_LOG=5_6_hold_$$$$attempt $(call eco_orfs,$(2)) DONT_USE_CELLS="$(DONT_USE_HOLD)" \
	      RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_hold_$$$$attempt run; then \
	    break; \
	  fi; \
	  test -s $(ECO_RESULTS_$(1))/5_6_hold_pins.txt || exit 1; \
	  test $$$$(wc -l < $(ECO_RESULTS_$(1))/5_6_hold_pins.txt) -ge $$$$attempt || exit 1; \
	  test $$$$attempt -lt 3 || exit 1; \
	  echo "eco-vt: revision $(1), hold stage attempt $$$$attempt stopped on a pin without an access point"; \
	done
	ln -sf 5_6_hold.odb $(ECO_RESULTS_$(1))/5_2_route.odb
	$(call eco_orfs,$(2)) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_hold_extract run
	$(call eco_orfs,$(2)) DONT_USE_CELLS="$(DONT_USE_HOLD)" RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/eco_vt_delay.tcl \
	  RUN_LOG_NAME_STEM=5_7_vt_delay run
	cp $(ECO_RESULTS_$(1))/5_7_vt_delay.odb $$@
else
	cp $$< $$@
endif

# Final report, netlist, parasitics and GDS as the flow's last stage makes them
$(ECO_RESULTS_$(1))/6_final.gds: $(ECO_RESULTS_$(1))/5_route.odb $(STAMPS)/final.sha
	$(call eco_orfs,$(2)) do-finish do-gds
	test -f $$@
endef

$(foreach revision,$(ECO_REVISIONS) $(METAL_REVISIONS), \
  $(eval $(call eco_copy,$(revision))))
$(foreach revision,$(ECO_REVISIONS), \
  $(eval $(call eco_stages,$(revision),$(shell echo $(revision) | tr A-Z a-z))))

# ---- Revision D
# Revision D is made in metal only on A's database: the change is mapped
# onto the spare cells (flow/eco/metal.tcl), and no cell is added, moved or
# resized. Only the edit is a stage so far, and eco_route.tcl can route its
# result.
$(eval $(call content_stamp,eco_metal,flow/config.mk flow/eco/metal.tcl flow/eco/changes.tcl \
  flow/eco/edit.tcl flow/scan_mux.tcl flow/eco/equivalence.tcl flow/eco/signature.tcl flow/eco/simulation.tcl))

$(ECO_RESULTS_D)/5_eco_edit.odb: $(BUILD)/eco/D/build/flow/results/asap7/arequipa_agc/base/1_synth.odb \
    $(START_D)/6_final.gds $(STAMPS)/eco_metal.sha $(VIEWS)
	rm -f $@
	mkdir -p $(ECO_RESULTS_D)
	cp $(BUILD)/eco/D/build/flow/results/asap7/arequipa_agc/base/1_synth.odb \
	  $(BUILD)/eco/D/build/flow/results/asap7/arequipa_agc/base/1_2_yosys.v $(ECO_RESULTS_D)/
	ECO_BASE=$(START_D) ECO_REVISION=d $(call eco_orfs,d) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/metal.tcl RUN_LOG_NAME_STEM=5_eco_metal run
	test -f $@

.PHONY: eco eco-tree eco-lint eco-synth eco-cells eco-design eco-odb eco-route eco-vt eco-final eco-count

# Stages of revision REV, each rerun only when its inputs change
eco-tree:   $(ECO_TREE)/.tree
eco-synth:  $(ECO_TREE)/build/flow/results/asap7/arequipa_agc/base/1_synth.odb
eco-design: $(BUILD)/eco/design_$(REV).json
eco-odb:    $(ECO_RESULTS)/5_eco_edit.odb
eco-route:  $(ECO_RESULTS)/5_3_fillcell.odb
eco-vt:     $(ECO_RESULTS)/5_route.odb
eco-final:  $(ECO_RESULTS)/6_final.gds
eco:        eco-final eco-design
	$(MAKE) --no-print-directory eco-count REV=$(REV)

# The synthesis front end (read_slang) and Verilator's full lint, both on
# the patched RTL. Clock gate and macros stand as black boxes.
eco-lint: eco-tree
	cd $(ECO_TREE) && files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  yosys -q -l $(ECO_TREE)/lint_yosys.log -p "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions \
	    $(foreach model,$(ECO_MODELS),--blackboxed-module $(basename $(notdir $(model)))) \
	    --top arequipa_agc $$files $(ECO_MODELS); hierarchy -check -top arequipa_agc; proc; check -assert" \
	    > /dev/null && \
	  verilator --lint-only -Wall --top-module arequipa_agc $$files $(ECO_MODELS)
	@echo "eco-lint: revision $(REV) clean"

eco-cells:
	python3 $(PROJECT_DIR)/tools/count_cells.py \
	  $(ECO_TREE)/build/flow/results/asap7/arequipa_agc/base/1_2_yosys.v

# Fails when more than 250 cells are added, resized or moved.
# ECO_STAGE=5_eco_edit counts the edit before its detailed route.
ECO_STAGE ?= 6_final

eco-count:
	cd $(PROJECT_DIR) && COUNT_BASE=$(START_$(REV))/6_final.odb COUNT_ECO=$(ECO_RESULTS)/$(ECO_STAGE).odb \
	  openroad -no_init -no_splash -exit tools/count_eco_cells.tcl

# ----------------------------------------------------------------------------
# Sign-off of every revision
# ----------------------------------------------------------------------------

# make signoff builds A to GDS, then B on A's final database and C on B's,
# judges each final database with the sign-off command and the project's
# own checks, and writes the hand-off views of all three. Stages run side
# by side where their inputs allow, at most SIGNOFF_JOBS at a time, and a
# miss stops only what depends on it. A stopped run goes on from the last
# saved stage when it is started again. The target ends with one line per
# revision and fails unless every revision gave SIGNOFF PASS and passed
# every own check.
SIGNOFF_JOBS   ?= 3
SIGNOFF_CORES  ?= 6
JUDGE          := $(BUILD)/judge
REVISIONS      := A B C
CONFIG_A       := signoff/arequipa_agc.toml
CONFIG_B       := signoff/arequipa_agc_b.toml
CONFIG_C       := signoff/arequipa_agc_c.toml
VARIANT_A      := base
VARIANT_B      := eco_b
VARIANT_C      := eco_c
FINAL_A        := $(BASE_RESULTS)
FINAL_B        := $(ECO_RESULTS_B)
FINAL_C        := $(ECO_RESULTS_C)

.PHONY: signoff signoff-targets judge judge-run FORCE

$(STAMPS)/signoff_flags.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(SIGNOFF_FLAGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,judge,signoff/*.toml tools/check_clock_tree.tcl tools/check_floorplan.tcl flow/scan_mux.tcl \
  tools/count_eco_cells.tcl tools/scan_shift_sim.sh tools/scan_cell_models.py tools/xcheck_sim.sh \
  tb/xcheck_tb.v tb/scan_shift_tb.v))

$(JUDGE)/A.pass: $(FINAL_A)/6_final.gds $(STAMPS)/judge.sha $(STAMPS)/signoff_flags.txt
	$(MAKE) --no-print-directory judge-run REV=A

$(JUDGE)/B.pass: $(FINAL_B)/6_final.gds $(BUILD)/eco/design_B.json $(STAMPS)/judge.sha $(STAMPS)/signoff_flags.txt
	$(MAKE) --no-print-directory judge-run REV=B

$(JUDGE)/C.pass: $(FINAL_C)/6_final.gds $(BUILD)/eco/design_C.json $(STAMPS)/judge.sha $(STAMPS)/signoff_flags.txt
	$(MAKE) --no-print-directory judge-run REV=C

judge: $(JUDGE)/$(REV).pass

# Sign-off and the own checks of revision REV's final database. Every
# check runs even after a miss. Sign-off runs take LARGE_LOCK, so they run
# one at a time and never beside a detailed route; the own checks take
# MEDIUM_LOCK. The own checks of B and C read their final databases, and
# the four-state run reads the patched copy.
judge-run:
	@mkdir -p $(JUDGE) $(LOCK_DIR)
	@rm -f $(JUDGE)/$(REV).pass $(JUDGE)/$(REV).line
	@failed=""; \
	log=$(JUDGE)/$(REV)_signoff.log; \
	cd $(PROJECT_DIR) && flock $(LARGE_LOCK) \
	  signoff run $(CONFIG_$(REV)) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(REV) > $$log 2>&1; \
	cat $$log; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+ " $$log | tail -1 | cut -d: -f1); \
	test -n "$$verdict" || verdict="SIGNOFF none"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed signoff";; esac; \
	exec 9>> $(MEDIUM_LOCK); flock 9; \
	$(MAKE) --no-print-directory -j1 check-layout VARIANT=$(VARIANT_$(REV)) || failed="$$failed layout"; \
	$(MAKE) --no-print-directory -j1 check-clock VARIANT=$(VARIANT_$(REV)) || failed="$$failed clock"; \
	bash tools/scan_shift_sim.sh --odb $(FINAL_$(REV))/6_final.odb \
	  --out $(BUILD)/checks/$(VARIANT_$(REV))/scan_final || failed="$$failed scan"; \
	if [ $(REV) = A ]; then \
	  bash tools/xcheck_sim.sh || failed="$$failed xcheck"; \
	else \
	  bash $(BUILD)/eco/$(REV)/tools/xcheck_sim.sh || failed="$$failed xcheck"; \
	  $(MAKE) --no-print-directory -j1 eco-count REV=$(REV) || failed="$$failed cells"; \
	fi; \
	flock -u 9; exec 9>&-; \
	if [ -z "$$failed" ]; then own="every own check passed"; else own="failed:$$failed"; fi; \
	echo "revision $(REV): $$verdict; $$own" > $(JUDGE)/$(REV).line; \
	cat $(JUDGE)/$(REV).line; \
	test -z "$$failed" && touch $(JUDGE)/$(REV).pass

signoff-targets: $(foreach revision,$(REVISIONS),$(JUDGE)/$(revision).pass $(BUILD)/handoff/$(revision)/done)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-targets ECO_CORES=$(NUM_CORES) || status=1; \
	echo "make signoff: one line per revision"; \
	for revision in $(REVISIONS); do \
	  line="revision $$revision: not judged, since its final database was not built"; \
	  test -f $(JUDGE)/$$revision.line && line=$$(cat $(JUDGE)/$$revision.line); \
	  test -f $(JUDGE)/$$revision.pass || status=1; \
	  if [ -f $(BUILD)/handoff/$$revision/done ]; then views="hand-off views written"; \
	  else views="hand-off views missing"; status=1; fi; \
	  echo "$$line; $$views"; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/arequipa_agc/$(VARIANT) \
	       $(FLOW_WORK)/logs/asap7/arequipa_agc/$(VARIANT) \
	       $(FLOW_WORK)/reports/asap7/arequipa_agc/$(VARIANT) \
	       $(FLOW_WORK)/objects/asap7/arequipa_agc/$(VARIANT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each revision's views are written into build/handoff/REV from the final
# stage of its own flow variant, or from HANDOFF_SOURCE, a folder that holds
# 6_final.odb and 6_final.gds. Nothing is rebuilt here, so a missing input
# stops the target. The stage's 6_final.sdc is not read, because it holds
# the flow's mode with the scan controls free. The mode SDCs come from the
# project's constraints with SIGNOFF_MODE set, as sign-off builds them.
HANDOFF_SOURCE_A := $(FLOW_WORK)/results/asap7/arequipa_agc/base
HANDOFF_SOURCE_B := $(FLOW_WORK)/results/asap7/arequipa_agc/eco_b
HANDOFF_SOURCE_C := $(FLOW_WORK)/results/asap7/arequipa_agc/eco_c
HANDOFF_SOURCE   ?= $(HANDOFF_SOURCE_$(REV))
HANDOFF_DIR      := $(BUILD)/handoff/$(REV)
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_CORES    ?= 3
HANDOFF_VARIANT  := handoff_$(shell echo $(REV) | tr A-Z a-z)
HANDOFF_OBJECTS  := $(FLOW_WORK)/objects/asap7/arequipa_agc/$(HANDOFF_VARIANT)
HANDOFF_LOGS     := $(FLOW_WORK)/logs/asap7/arequipa_agc/$(HANDOFF_VARIANT)

HANDOFF_ORFS = HANDOFF_ODB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
               $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
               WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(HANDOFF_VARIANT) NUM_CORES=$(HANDOFF_CORES)

HANDOFF_FILES := arequipa_agc.gds arequipa_agc.lef arequipa_agc.v \
                 $(foreach corner,$(HANDOFF_CORNERS),arequipa_agc_$(corner).lib arequipa_agc_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),arequipa_agc_$(mode).sdc)

.PHONY: handoff handoff-inputs handoff-all

handoff-inputs:
	@test -n "$(HANDOFF_SOURCE_$(REV))" || { echo "handoff: REV must be A, B or C"; exit 1; }
	@status=0; for file in 6_final.odb 6_final.gds; do \
	  test -s $(HANDOFF_SOURCE)/$$file || { echo "handoff: revision $(REV) lacks $(HANDOFF_SOURCE)/$$file"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: build the final stage of revision $(REV) first, or name its folder in HANDOFF_SOURCE"; fi; \
	exit $$status

# Every session is an OpenROAD run of its own: the layout first, then one
# for each corner's model, then one for each mode's constraints. The models
# are written from a copy of the constraints without set_driving_cell,
# because write_timing_model adds the clock port's driver to every arc.
handoff: handoff-inputs $(VIEWS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_OBJECTS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_OBJECTS)
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_DIR)/arequipa_agc.gds

	$(HANDOFF_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff/layout.tcl RUN_LOG_NAME_STEM=layout run

	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(SDC) > $(HANDOFF_OBJECTS)/model.sdc
	! grep -n set_driving_cell $(HANDOFF_OBJECTS)/model.sdc
	@set -e; for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_OBJECTS)/model.sdc $(HANDOFF_ORFS) \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff/timing_model.tcl RUN_LOG_NAME_STEM=model_$$corner run; \
	done

	@set -e; for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(SDC) $(HANDOFF_ORFS) \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode run; \
	done

	@status=0; for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $(HANDOFF_DIR)/$$file was not written"; status=1; }; \
	done; exit $$status
	@echo "handoff: revision $(REV) written to $(HANDOFF_DIR), logs in $(HANDOFF_LOGS)"

# Each revision's views are written again when its final database or the
# hand-off scripts change. build/handoff/REV/done marks a complete set.
$(eval $(call content_stamp,handoff,$(SDC_REL) flow/config.mk flow/handoff/layout.tcl \
  flow/handoff/mode_sdc.tcl flow/handoff/timing_model.tcl))

define handoff_revision
$(BUILD)/handoff/$(1)/done: $(FINAL_$(1))/6_final.gds $(STAMPS)/handoff.sha
	$(LOCKED_MEDIUM) $$(MAKE) --no-print-directory handoff REV=$(1) HANDOFF_SOURCE=$(FINAL_$(1))
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

# Every revision is tried, and the target fails after the last one if any
# of them failed.
handoff-all:
	$(MAKE) --no-print-directory -k $(foreach revision,$(REVISIONS),$(BUILD)/handoff/$(revision)/done)

# Hold by interface at one corner and the worst slews, read from the views
# of revision REV for the integration notes. It writes no view.
FIGURES_CORNER ?= fast

.PHONY: interface-figures

interface-figures:
	@test -s $(HANDOFF_DIR)/arequipa_agc_func.sdc || { echo "interface-figures: write the views of revision $(REV) first"; exit 1; }
	FIGURES_CORNER=$(FIGURES_CORNER) $(HANDOFF_ORFS) FLOW_VARIANT=figures_$(shell echo $(REV) | tr A-Z a-z) \
	  RUN_SCRIPT=$(PROJECT_DIR)/tools/interface_figures.tcl RUN_LOG_NAME_STEM=figures_$(FIGURES_CORNER) run
