THREADS ?= 8
BUILD = build/vendace
PYTHON = /usr/bin/python3
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
SIGNOFF_CONFIG = signoff/vendace.toml

.PHONY: all synth floorplan global_place place cts global_route route final gds eco revb handoff picture signoff signoff-a signoff-b density fill-coupling scan-check reset-check measure measure-shift tm2-check supply-check bench ci clean FORCE
.DELETE_ON_ERROR:

all: place

# Each stage keeps the sha256 of its inputs beside its result. The stamp is rewritten only when that content changes,
# so a stage is redone after an edit and not after a fresh checkout or a touch.
# The temporary file carries the shell's process number, so that two make processes that judge the same stage at once
# (make signoff builds revision B beside revision A's stream) never share it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(2); } > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGE_SCRIPTS = $(foreach stage,floorplan global_place place cts global_route route final eco handoff,flow/scripts/$(stage).tcl)
SHARED_SCRIPTS = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/scripts/*.tcl))
# the stages read the functional constraints only; shift mode is sign-off's
CONSTRAINTS = flow/constraints/vendace_func.sdc
OPENROAD_VERSION = openroad -version

# synthesis, by ORFS
SYNTH_DIR = $(BUILD)/synth
ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs RESULTS_DIR=$(CURDIR)/$(SYNTH_DIR) NUM_CORES=$(THREADS)

synth: $(SYNTH_DIR)/1_synth.v

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth_memories.tcl flow/constraints/vendace_func.sdc,yosys -V)

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_DIR)/1_2_yosys.v $@

# physical stages, the project's own scripts
# The flow reads the functional constraints with the test inputs free, so that shift paths are repaired as well.
STAGE = TEST_INPUTS_FREE=1 RESULTS_DIR=$(BUILD) NETLIST=$(SYNTH_DIR)/1_synth.v \
  FLOORPLAN_DB=$(BUILD)/2_floorplan.odb GLOBAL_PLACE_DB=$(BUILD)/3_1_global_place.odb PLACE_DB=$(BUILD)/3_place.odb CTS_DB=$(BUILD)/4_cts.odb \
  GLOBAL_ROUTE_DB=$(BUILD)/5_1_grt.odb ROUTE_DB=$(BUILD)/5_route.odb FINAL_DB=$(BUILD)/final/6_final.odb FINAL_GDS=$(BUILD)/final/6_final.gds \
  REPORTS_DIR=$(BUILD)/reports openroad -threads $(THREADS) -exit

floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/final/6_final.odb
gds: $(BUILD)/final/6_final.gds

$(BUILD)/2_floorplan.sha256: $(SYNTH_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/scripts/floorplan.tcl $(SHARED_SCRIPTS) $(CONSTRAINTS),$(OPENROAD_VERSION))

$(BUILD)/3_1_global_place.sha256: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/global_place.tcl $(SHARED_SCRIPTS) $(CONSTRAINTS) flow/config.mk,$(OPENROAD_VERSION))

$(BUILD)/3_place.sha256: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/scripts/place.tcl $(SHARED_SCRIPTS) $(CONSTRAINTS),$(OPENROAD_VERSION))

$(BUILD)/4_cts.sha256: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/scripts/cts.tcl $(SHARED_SCRIPTS) $(CONSTRAINTS),$(OPENROAD_VERSION))

$(BUILD)/5_1_grt.sha256: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/scripts/global_route.tcl flow/macro_diodes.tcl $(SHARED_SCRIPTS) $(CONSTRAINTS),$(OPENROAD_VERSION))

$(BUILD)/5_route.sha256: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< flow/scripts/route.tcl $(SHARED_SCRIPTS) $(CONSTRAINTS),$(OPENROAD_VERSION))

$(BUILD)/final/6_final.sha256: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< flow/scripts/final.tcl $(FILL_SCRIPTS) flow/util/scale_spef.py $(SHARED_SCRIPTS) $(CONSTRAINTS) $(FILL_RULES_SOURCE),$(OPENROAD_VERSION))

$(BUILD)/final/6_final.gds.sha256: $(BUILD)/final/6_final.odb FORCE
	$(call stamp,$(BUILD)/final/6_final.def $(GDS_INPUTS) $(KLAYOUT_TECH_SOURCE) $(GDS_LAYER_MAP) flow/util/fill_front_end.py,klayout -v)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(STAGE) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.sha256
	$(STAGE) flow/scripts/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global_place.log

$(BUILD)/3_place.odb: $(BUILD)/3_place.sha256
	$(STAGE) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/3_place.log

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sha256
	$(STAGE) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.sha256
	$(STAGE) flow/scripts/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log

$(BUILD)/5_route.odb: $(BUILD)/5_route.sha256
	$(STAGE) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/5_route.log

# metal fill, by the final stage and each ECO round, from the kit's rules without TopMetal2, which the chip keeps
FILL_RULES_SOURCE = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_SCRIPTS = flow/metal_fill.tcl flow/decap_fill.tcl flow/util/fill_rules.py flow/fill_pass.tcl

$(BUILD)/final/6_final.odb: $(BUILD)/final/6_final.sha256
	FINAL_PICTURE=$(BUILD)/final/6_final.png $(STAGE) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/final/6_final.log

# stream out by KLayout, with the layer map of the kit's technology file
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
KLAYOUT_TECH_SOURCE = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
# The technology file names its layer map relative to the DEF, so the kit's map is given by its own path.
GDS_LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
# The SRAMs' streams hold empty marker cells of their bit-cell kit, which the stream-out counts as errors unless it is
# told that they may be empty (the same pattern as the platform's configuration).
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_INPUTS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
GDS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# stream of the final folder $(1) by KLayout
define stream
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_SOURCE) --output $(1)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=vendace -rd in_def=$(1)/6_final.def -rd in_files="$(GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/6_final_gds.log
	$(KLAYOUT_PYTHON) flow/util/fill_front_end.py --gds $(1)/6_final.gds --def $(1)/6_final.def --out $(1)/6_final.gds \
	  2>&1 | tee $(1)/fill_front_end.log
endef

$(BUILD)/final/6_final.gds: $(BUILD)/final/6_final.gds.sha256
	$(call stream,$(BUILD)/final)

# timing ECO rounds on a routed database
# A round reads a final database and sign-off's extraction of it, repairs, mends the changed nets and writes a final
# folder of its own, so the database that it starts from is never overwritten. Each round's edits are a script that
# eco.tcl sources; without one it runs its default repairs (slew and capacitance, setup, hold). The round's arguments:
# its folder, the database and extraction that it starts from, its script, the clock period, any other file that its
# script reads, and for a revision's last round the most fill passes that it may take.
# A last round leaves its metal fill to the passes of flow/fill_pass.tcl, each of which draws the fill, times
# the result with the fill as grounded metal and widens the room at the nets under its margin; the round fails if the
# last pass still finds such a net. Each pass's nets and slacks are in the final folder's 6_final_fill_pass_N.txt.
define eco_round
$(1)/final/6_final.sha256: $(2) $(3) FORCE
	$$(call stamp,$(2) $(3) $(4) $(6) flow/scripts/eco.tcl flow/macro_diodes.tcl $$(FILL_SCRIPTS) $$(SHARED_SCRIPTS) $$(CONSTRAINTS) $$(FILL_RULES_SOURCE),$$(OPENROAD_VERSION) && echo $(5) $(7))

$(1)/final/6_final.odb: $(1)/final/6_final.sha256
	mkdir -p $(1)/synth $(1)/reports
	cp $$(SYNTH_DIR)/1_synth.v $(1)/synth/1_synth.v
	TEST_INPUTS_FREE=1 CORE_PERIOD=$(5) RESULTS_DIR=$(1) ECO_START_DB=$(2) ECO_DB=$$@ \
	  ECO_SPEF_DIR=$(dir $(firstword $(3))) ECO_EDITS=$(4) REPORTS_DIR=$(1)/reports ECO_FILL_PASSES=$(7) \
	  openroad -threads $$(THREADS) -exit flow/scripts/eco.tcl 2>&1 | tee $(1)/eco.log
	$(if $(7),$$(call fill_passes,$(1),$(5),$(7)))

$(1)/final/6_final.gds: $(1)/final/6_final.odb flow/util/fill_front_end.py
	$$(call stream,$(1)/final)
endef

define fill_passes
	rm -f $(1)/final/6_final_fill_pass_*.txt $(1)/final/6_final_fill_room.txt
	@for pass in $$(seq 1 $(3)); do \
	  CORE_PERIOD=$(2) FILL_PASS=$$pass FILL_LAST_PASS=$(3) FILL_PASS_DB=$(1)/final/6_final.odb \
	    openroad -threads $(THREADS) -exit flow/fill_pass.tcl > $(1)/fill_pass_$$pass.log 2>&1; \
	  status=$$?; tail -n 2 $(1)/fill_pass_$$pass.log; \
	  if [ $$status -eq 0 ]; then exit 0; elif [ $$status -ne 10 ]; then rm -f $(1)/final/6_final.odb; exit 1; fi; \
	done; rm -f $(1)/final/6_final.odb; exit 1
endef

# sign-off's extraction of a final folder's layout, for the next round to start from
# It reads the database alone, so a round starts without waiting for the stream of the GDS before it.
EXTRACTED = $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,build/signoff/$(1)/parasitics/$(corner).spef)
define extraction
$(call EXTRACTED,$(1)) &: $(2)/final/6_final.odb
	signoff run $$(SIGNOFF_CONFIG) --only parasitics -D build=$(2) --out build/signoff/$(1)
endef

# Revision A: the first round trims the clock tree's delay buffers from the routed block's extraction and repairs it,
# and the second repairs slew and capacitance at the nets that the first round's hold buffers drive, which have an
# extraction only once the first round is routed. The third applies the second's rules again to sign-off's extraction
# of the second's result, since the second's routing puts new neighbours beside nets that it did not edit. The second
# and third rounds each draw their fill by the fill passes. The third round's folder holds revision A's final layout.
REVISION_A = build/vendace_eco3
# the hold guard of SRAM inputs and the buffers of weak drivers that revision A's second and third rounds and revision
# B's rounds source
ROUND_SOURCES = flow/eco_edits/sram_hold_guard.tcl flow/eco_edits/slow_drivers.tcl
FILL_PASSES = 4
$(eval $(call extraction,start,$(BUILD)))
$(eval $(call eco_round,build/vendace_eco,$(BUILD)/final/6_final.odb,$(call EXTRACTED,start),flow/eco_edits/revision_a_round1.tcl,8.8,flow/util/clock_trim.py))
$(eval $(call extraction,extract_eco,build/vendace_eco))
$(eval $(call eco_round,build/vendace_eco2,build/vendace_eco/final/6_final.odb,$(call EXTRACTED,extract_eco),flow/eco_edits/revision_a_round2.tcl,8.8,$(ROUND_SOURCES),$(FILL_PASSES)))
$(eval $(call extraction,extract_eco2,build/vendace_eco2))
$(eval $(call eco_round,$(REVISION_A),build/vendace_eco2/final/6_final.odb,$(call EXTRACTED,extract_eco2),flow/eco_edits/revision_a_round3.tcl,8.8,$(ROUND_SOURCES) flow/eco_edits/revision_a_round2.tcl,$(FILL_PASSES)))

# Revision B: rounds at 8.5 ns on a copy of revision A's final layout, one script each in eco/, run in order
REVB_ROUNDS = $(sort $(wildcard eco/revb_round*.tcl))
REVB_FOLDERS = $(foreach round,$(REVB_ROUNDS),build/vendace_$(subst _round,,$(basename $(notdir $(round)))))
REVISION_B = $(lastword $(REVB_FOLDERS))
REVB_EARLIER = $(filter-out $(REVISION_B),$(REVB_FOLDERS))
REVB_EARLIER_GDS = $(addsuffix /final/6_final.gds,$(REVB_EARLIER))
$(eval $(call extraction,extract_eco3,$(REVISION_A)))
$(foreach index,$(shell seq 1 $(words $(REVB_ROUNDS))),$(eval $(call eco_round,$(word $(index),$(REVB_FOLDERS)),$(if $(filter 1,$(index)),$(REVISION_A),$(word $(shell expr $(index) - 1),$(REVB_FOLDERS)))/final/6_final.odb,$(call EXTRACTED,$(if $(filter 1,$(index)),extract_eco3,extract_$(notdir $(word $(shell expr $(index) - 1),$(REVB_FOLDERS))))),$(word $(index),$(REVB_ROUNDS)),8.5,$(ROUND_SOURCES),$(if $(filter $(words $(REVB_ROUNDS)),$(index)),$(FILL_PASSES)))))
$(foreach folder,$(REVB_EARLIER),$(eval $(call extraction,extract_$(notdir $(folder)),$(folder))))

eco: $(REVISION_A)/final/6_final.gds
revb: $(REVISION_B)/final/6_final.gds

# the layout picture of the README, drawn from the final DEF by KLayout
picture: eco
	$(KLAYOUT_PYTHON) flow/util/draw_layout.py $(REVISION_A)/final/6_final.def runs/6_final.png $(GDS_LEFS)

# sign-off of both revisions, through the last stage that has a script
# The sign-off command and the project's own checks all run on each revision, and any failure fails the target.
# Every round of revision B before the last is signed off as well.
# Revision B's rounds and their GDS start as soon as revision A's database is written, beside the stream of revision
# A's GDS (their log is build/make_revb.log), and revision A's sign-off starts once that GDS is written. Revision B's
# sign-offs start only when revision A's has ended, and run one at a time: two sign-offs side by side held 46.7 GiB,
# and the kernel killed one of them on this 47 GiB machine. The project's own checks run at 4 threads beside each
# revision's sign-off.
# Without --release most of each sign-off is the kit's DRC deck with its extra rules (about 2 h 15 min on this block);
# a --release run leaves the extra rules out at this size and compares every figure with runs/signoff.csv.
OWN_CHECKS = scan-check reset-check measure measure-shift tm2-check fill-coupling
OWN_CHECK_THREADS = 4
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
SIGNED ?= $(REVISION_A)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run; SIGNOFF_FLAGS=--release makes the release run, which
# compares with the committed runs/signoff.csv (signoff refuses the two flags together)
# The recipe calls make for revision B, so even 'make -n signoff' runs it: make never dry-runs a recipe that calls make.
SIGNOFF_FLAGS ?=

signoff: synth
	@failed=0; \
	$(MAKE) --no-print-directory $(REVISION_A)/final/6_final.odb || exit 1; \
	$(MAKE) --no-print-directory revb $(REVB_EARLIER_GDS) > build/make_revb.log 2>&1 & builder=$$!; \
	$(MAKE) --no-print-directory signoff-a || failed=1; \
	if wait $$builder; then \
	  $(MAKE) --no-print-directory signoff-b || failed=1; \
	else \
	  failed=1; tail -n 30 build/make_revb.log; \
	  echo "== revision B was not built, so it was neither signed off nor checked"; \
	fi; \
	test $$failed -eq 0

# the sign-off of one revision, with its own checks and its density rules
# make signoff runs both; run one at a time, they split a release run that does not fit in one session: make route,
# then make signoff-a, then make signoff-b, each with the same SIGNOFF_FLAGS and THREADS.
# Revision B's earlier rounds are signed off first, in order, each alone and under its own name, by
# signoff/vendace_revb_round.toml. They get neither the project's own checks nor the density rules, which judge the
# final layouts only, since each round removes the fill of the one before and draws its own.
define own_checks
for check in $(OWN_CHECKS); do \
  $(MAKE) --no-print-directory $$check SIGNED=$(1) THREADS=$(OWN_CHECK_THREADS) \
    || { echo "== $$check on $(1) failed"; failed=1; }; \
done
endef

signoff-a: synth
	@failed=0; \
	$(MAKE) --no-print-directory eco || exit 1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > build/signoff_vendace.log 2>&1 & first=$$!; \
	$(call own_checks,$(REVISION_A)); \
	wait $$first || failed=1; tail -n 60 build/signoff_vendace.log; \
	$(call density_run,vendace) || failed=1; \
	test $$failed -eq 0

signoff-b: synth
	@failed=0; \
	$(MAKE) --no-print-directory revb $(REVB_EARLIER_GDS) || exit 1; \
	for round in $(REVB_EARLIER_ROUNDS); do \
	  $(call round_signoff,$$round) || failed=1; \
	done; \
	signoff run signoff/vendace_revb.toml $(SIGNOFF_FLAGS) > build/signoff_vendace_revb.log 2>&1 & second=$$!; \
	$(call own_checks,$(REVISION_B)); \
	$(MAKE) --no-print-directory supply-check || { echo "== supply-check failed"; failed=1; }; \
	wait $$second || failed=1; tail -n 60 build/signoff_vendace_revb.log; \
	$(call density_run,vendace_revb) || failed=1; \
	test $$failed -eq 0

# sign-off of an earlier round of revision B, by its number
# Only SIGNOFF PASS passes it, since signoff exits with 0 on OPEN and PARTIAL as well.
REVB_EARLIER_ROUNDS = $(patsubst build/vendace_revb%,%,$(REVB_EARLIER))
define round_signoff
{ signoff run signoff/vendace_revb_round.toml -D round=$(1) $(SIGNOFF_FLAGS) --out build/signoff/vendace_revb_round-$(1) \
    > build/signoff_vendace_revb_round-$(1).log 2>&1; \
  tail -n 60 build/signoff_vendace_revb_round-$(1).log; \
  [[ "$$(tail -n 1 build/signoff_vendace_revb_round-$(1).log)" == "SIGNOFF PASS "* ]]; }
endef

# the kit's density rules, by sign-off's DRC from a configuration that adds them to the revision's own
# Each runs alone, after the revision's sign-off, since two DRC decks side by side run out of memory. Items of the
# density rules that the block cannot meet stand in signoff/pending under the configuration's name.
define density_run
{ signoff run signoff/$(1)_density.toml --only drc --out build/signoff/$(1)_density > build/signoff_$(1)_density.log 2>&1; \
  status=$$?; tail -n 40 build/signoff_$(1)_density.log; test $$status -eq 0; }
endef

density: eco revb
	@failed=0; \
	$(call density_run,vendace) || failed=1; \
	$(call density_run,vendace_revb) || failed=1; \
	test $$failed -eq 0

scan-check: $(SIGNED)/final/6_final.gds
	$(PYTHON) tests/scan/check_scan.py --db $(SIGNED)/final/6_final.odb --out build/scan/$(notdir $(SIGNED))

reset-check: $(SIGNED)/final/6_final.gds
	$(PYTHON) tests/xcheck/check_reset.py --db $(SIGNED)/final/6_final.odb --out build/scan/reset_$(notdir $(SIGNED))

measure: $(SIGNED)/final/6_final.gds
	MEASURE_DB=$(SIGNED)/final/6_final.odb openroad -threads $(THREADS) -exit tests/measure_layout.tcl

measure-shift: $(SIGNED)/final/6_final.gds
	MEASURE_DB=$(SIGNED)/final/6_final.odb MEASURE_MODE=shift openroad -threads $(THREADS) -exit tests/measure_layout.tcl

# fill's coupling at the slow corner (setup) and the fast corner (hold), by an extraction that counts the fill as
# grounded metal, which sign-off's extraction leaves out; it fails on a negative slack with the fill
SIGNED_PERIOD = $(if $(filter $(REVISION_A),$(SIGNED)),8.8,8.5)
fill-coupling: $(SIGNED)/final/6_final.gds
	mkdir -p build/fill_coupling/$(notdir $(SIGNED))
	@failed=0; \
	for corner in slow fast; do \
	  CORE_PERIOD=$(SIGNED_PERIOD) FILL_DB=$(SIGNED)/final/6_final.odb FILL_SDC=$(SIGNED)/final/6_final.sdc \
	    FILL_CORNER=$$corner FILL_OUT=build/fill_coupling/$(notdir $(SIGNED))/$$corner.txt \
	    openroad -threads $(THREADS) -exit tests/fill_coupling.tcl \
	    > build/fill_coupling/$(notdir $(SIGNED))/$$corner.log 2>&1 || failed=1; \
	  tail -n 2 build/fill_coupling/$(notdir $(SIGNED))/$$corner.log; \
	done; \
	test $$failed -eq 0

tm2-check: $(SIGNED)/final/6_final.gds
	test -n "$(KLAYOUT_PYTHON)"
	$(KLAYOUT_PYTHON) tests/check_tm2.py $(SIGNED)/final/6_final.gds

# revision B's Metal1 rails and Metal5 straps against revision A's
supply-check: eco revb
	$(PYTHON) tests/check_supply_shapes.py $(REVISION_A)/final/6_final.odb $(REVISION_B)/final/6_final.odb

# hand-off views of both revisions: GDS, netlist, abstract LEF, a Liberty view and SPEF at each corner, the SDC of
# each mode; the Liberty views are then compared, each corner's delays against the others'
# (tests/check_views.py)
HANDOFF_VIEWS = build/handoff
define handoff_views
	mkdir -p $(HANDOFF_VIEWS)/$(2)
	for corner in slow typ fast; do \
	  CORE_PERIOD=$(3) VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_VIEWS)/$(2) FINAL_DB=$(1)/final/6_final.odb REPORTS_DIR=$(1)/reports \
	    openroad -threads $(THREADS) -exit flow/scripts/handoff.tcl 2>&1 | tee $(HANDOFF_VIEWS)/$(2)/handoff_$$corner.log || exit 1; \
	done
	CORE_PERIOD=$(3) VIEW_CORNER=slow VIEW_MODE=shift VIEW_DIR=$(HANDOFF_VIEWS)/$(2) FINAL_DB=$(1)/final/6_final.odb REPORTS_DIR=$(1)/reports \
	  openroad -threads $(THREADS) -exit flow/scripts/handoff.tcl 2>&1 | tee $(HANDOFF_VIEWS)/$(2)/handoff_shift.log
	$(PYTHON) tests/check_views.py $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/$(2)/vendace_$(corner).lib) \
	  2>&1 | tee $(HANDOFF_VIEWS)/$(2)/check_views.log
endef

handoff: eco revb
	$(call handoff_views,$(REVISION_A),revision_a,8.8)
	$(call handoff_views,$(REVISION_B),revision_b,8.5)

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

# continuous integration: every step runs, and any failure fails the run
# The checks run beside the flow, since the bench spends most of its time in one compiler process.
CI_CHECKS = lock,design,bench,mutants,coverage
CI_FLOW_STEPS = ci-flow ci-early ci-floorplan

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory ci-checks > build/ci/ci-checks.log 2>&1 & checks=$$!; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "== ci-checks"; \
	if wait $$checks; then passed=$$((passed + 1)); status=passed; else failed=$$((failed + 1)); status=failed; fi; \
	cat build/ci/ci-checks.log; \
	echo "== ci-checks $$status"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-checks:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci

# The checks read the legal placement, since a global placement still overlaps halos and the keep-out.
ci-flow: place

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb --out build/signoff/early

ci-floorplan: place
	CHECK_DB=$(BUILD)/3_place.odb NETLIST=$(SYNTH_DIR)/1_synth.v openroad -threads $(THREADS) -exit tests/check_floorplan.tcl

clean:
	rm -rf $(BUILD) build/vendace_eco build/vendace_eco2 build/vendace_eco3 build/vendace_revb* build/handoff build/scan build/ci build/signoff build/fill_coupling
