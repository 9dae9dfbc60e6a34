# ============================================================================
# Makefile
# Flow, check and sign-off targets of hoopoe_fsync
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 6
NUM_FLOWS    ?= 24
FLOW_VARIANT ?= base

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR := /tmp

# ============================================================================
# Paths
# ============================================================================

WORK_HOME := $(abspath build/flow)
RESULTS   := $(WORK_HOME)/results/asap7/hoopoe_fsync/$(FLOW_VARIANT)
LOGS      := $(WORK_HOME)/logs/asap7/hoopoe_fsync/$(FLOW_VARIANT)
REPORTS   := $(WORK_HOME)/reports/asap7/hoopoe_fsync/$(FLOW_VARIANT)
STAMPS    := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

FLOW_SDC  := $(abspath constraints/hoopoe_fsync_func.sdc)

# ============================================================================
# Flow settings given on the command line
# ============================================================================

# The platform overwrites DONT_USE_CELLS, so the list is passed here. DFFHQx4
# and DFFLQx4 have no scan twin, and SDF* are swapped in after synthesis. SLVT
# is kept out until the second repair pass, and RVT throughout.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
                  *_ASAP7_75t_SL *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(abspath flow/config.mk) \
         WORK_HOME=$(WORK_HOME) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(NUM_CORES) \
         NUM_FLOWS=$(NUM_FLOWS) \
         SDC_FILE=$(FLOW_SDC) \
         DONT_USE_CELLS="$(DONT_USE_CELLS)"

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the hash of its input files and settings changes, so a
# fresh checkout with new file dates reuses build/. Each stamp holds the
# previous stage's stamp, so a change reruns every later stage.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

SYNTH_INPUTS     := $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl $(FLOW_SDC)
FLOORPLAN_INPUTS := $(STAMPS)/synth.sum flow/floorplan.mk flow/stage_floorplan.tcl \
                    flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS     := $(STAMPS)/floorplan.sum flow/place.mk flow/global_place_post.tcl flow/resize_post.tcl \
                    flow/scan_stitch.tcl
CTS_INPUTS       := $(STAMPS)/place.sum flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl \
                    flow/repair_post.tcl flow/hold_mode.tcl flow/scan_restitch.tcl flow/clock_upsize.tcl \
                    flow/clock_leaves.tcl flow/clock_gate_case.tcl flow/fanout_split.tcl \
                    constraints/hoopoe_fsync_shift.sdc constraints/hoopoe_fsync_capture.sdc
ROUTE_INPUTS     := $(STAMPS)/cts.sum flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl
FINAL_INPUTS     := $(STAMPS)/route.sum flow/eco.tcl flow/eco_load.tcl flow/eco_check.tcl flow/eco_apply.tcl \
                    flow/eco_fast.tcl flow/eco_hold_move.tcl flow/eco_slew.tcl \
                    flow/final_pre.tcl flow/final_post.tcl

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(NUM_FLOWS) $(DONT_USE_CELLS) $(FLOW_HOME))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(STAMPS)/final.sum: $(STAMPS)/route.sum FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(ECO_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS) $(HOLD_MOVE_UM))

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	rm -f $@
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_SDC) $(RESULTS)/1_synth.sdc
	grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt

# ============================================================================
# Floorplan
# ============================================================================

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath flow/stage_floorplan.tcl) RUN_LOG_NAME_STEM=2_floorplan
	test -f $@

# ============================================================================
# Placement
# ============================================================================

# Pins are placed with the floorplan, so the flow's pin placement is skipped.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	rm -f $@
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: global-place place
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# ============================================================================
# Clock tree, routing and final views
# ============================================================================

# From the tree on, every stage reads the mode SDC as written, with the tree
# marked as built so that port delays count from the mean clock arrival. The
# flow's write_sdc copy loses the reference pins and is overwritten.
define tree_sdc
	printf 'set ::clock_tree_built 1\nsource %s\n' $(FLOW_SDC) > $(RESULTS)/$(1)
endef

# Each hold session reads its mode SDC through a copy of the same name that
# then holds SE low on the clock gates (flow/clock_gate_case.tcl), so that
# the registers behind them are timed in shift too.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	rm -f $@
	$(ORFS) do-4_1_cts
	mkdir -p $(RESULTS)/hold_sdc
	for mode in shift capture func; do \
	  printf 'source %s\nsource %s\n' $(abspath constraints)/hoopoe_fsync_$$mode.sdc \
	    $(abspath flow/clock_gate_case.tcl) > $(RESULTS)/hold_sdc/hoopoe_fsync_$$mode.sdc; \
	  $(call ORFS_RUN,flow/hold_mode.tcl,4_2_hold_$$mode) FSYNC_HOLD_STAGE=tree FSYNC_HOLD_DB=4_1_cts.odb \
	    FSYNC_HOLD_SDC=$(RESULTS)/hold_sdc/hoopoe_fsync_$$mode.sdc; \
	done
	$(call tree_sdc,4_cts.sdc)
	cp $(RESULTS)/4_1_cts.odb $@
	grep "^cts_post:" $(LOGS)/4_1_cts.log || true

# Hold is repaired again on the global route in each mode, in a session of
# its own as at the tree, on a copy that becomes the stage's result only
# once every session has ended.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	rm -f $@ $(RESULTS)/5_1_grt_hold.odb
	$(ORFS) do-5_1_grt
	mv $@ $(RESULTS)/5_1_grt_hold.odb
	for mode in shift capture func; do \
	  $(call ORFS_RUN,flow/hold_mode.tcl,5_1_hold_$$mode) FSYNC_HOLD_STAGE=grt FSYNC_HOLD_DB=5_1_grt_hold.odb \
	    FSYNC_HOLD_SDC=$(RESULTS)/hold_sdc/hoopoe_fsync_$$mode.sdc; \
	done
	$(call tree_sdc,5_1_grt.sdc)
	mv $(RESULTS)/5_1_grt_hold.odb $@
	grep "^hold_mode: .*fast hold\|cells added" $(LOGS)/5_1_hold_*.log || true
	grep -A14 "Final congestion report" $(LOGS)/5_1_grt.log || true

# Detailed routing starts only from a global route without overflow. It
# holds about 37 GB at four threads as at eight, so nothing else heavy runs
# beside it, and it takes the stage thread count unless given its own.
ROUTE_CORES ?= $(NUM_CORES)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $@
	! grep -q "GRT-0116\|GRT-0115" $(LOGS)/5_1_grt.log $(LOGS)/5_1_hold_*.log
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep "Number of violations" $(LOGS)/5_2_route.log | tail -1 || true

# The threshold swap ECO runs on the filled database and replaces it, so the
# final report, the GDS and every sign-off view come from the mended design.
# The clock ECO (eco-clock) is no longer part of the stage: the tree stage
# builds the leaf level and sizes it for insertion (flow/clock_leaves.tcl),
# and the ECO's pick of a late leaf does not know a clock gate as a leaf
# driver.
ECO_MARGIN      ?= 10
ECO_HOLD_MARGIN ?= 2
ECO_ROUNDS      ?= 4
ECO_JOBS        ?= 3
ECO_DB          ?= 6_1_fill.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	rm -f $@
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(MAKE) --no-print-directory eco-hold-move
	$(MAKE) --no-print-directory eco-swaps
	$(call ORFS_RUN,flow/eco_apply.tcl,6_1_eco_apply)
	$(MAKE) --no-print-directory eco-slew
	cp $(RESULTS)/6_1_slew.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report elapsed do-gds
	grep "^final_post:" -A8 $(LOGS)/6_report.log || true

# The first session extracts the filled database and picks candidate swaps
# on the functional mode at SS. A session for each mode at FF and at SS then
# adds LVT to RVT swaps on paths short of the hold margin and the swaps of
# nets over the slew limit (flow/eco_fast.tcl). One session for each mode
# and corner then times them with the extracted SPEF, since the port delays of a mode SDC
# cannot be replaced in a session. Swaps that leave an endpoint worse are
# rejected, and the rounds repeat until none is.
#
# FSYNC_ECO_ESTIMATE=1 with ECO_DB=5_1_grt.odb tests the rounds on the
# global route, with wires estimated from it in place of the extraction.
ECO_SESSION = FSYNC_ECO_DB=$(ECO_DB) FSYNC_ECO_SDC_DIR=$(abspath constraints) \
              FSYNC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FSYNC_ECO_ESTIMATE=$(FSYNC_ECO_ESTIMATE)
ECO_SCENES  = $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)

.PHONY: eco-swaps
# Load split of the nets over the slew limit on the routed database, after
# the threshold swaps, into 6_1_slew.odb, part of the final stage. Its
# detailed route on pass 6 stopped with DRT-1231 on a scan enable pin that
# it had not touched (runs/pass6.rst); with no net over the limit the
# database is written unchanged.
# Clock ECO on the filled database (flow/eco_clock_pick.tcl and
# flow/eco_clock.tcl), a trial outside the final stage:
# BUFx24 for the tree stages above the registers clocked later than 347 ps
# at SS, with the touched nets routed again, into 6_1_clock.odb; with no
# such register the database is copied unchanged. Its detailed route on
# pass 9 stopped with DRT-1231 on a scan input pin that it had not touched.
# A pin named in DRT-1231 is listed in 6_1_clock.access and the session
# runs again from the filled database with that pin's net routed again
# too, three attempts at most.
ECO_CLOCK_ATTEMPTS ?= 3

.PHONY: eco-clock
eco-clock:
	rm -f $(RESULTS)/6_1_clock.*
	$(call ORFS_RUN,flow/eco_clock_pick.tcl,6_1_clock_pick) $(ECO_SESSION) FSYNC_ECO_EXTRACT=1
	grep "^eco_clock_pick:" $(LOGS)/6_1_clock_pick.log
	for attempt in $$(seq $(ECO_CLOCK_ATTEMPTS)); do \
	  if $(call ORFS_RUN,flow/eco_clock.tcl,6_1_clock) > /dev/null; then \
	    grep "^eco_clock:" $(LOGS)/6_1_clock.log | grep -v " moved to "; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/6_1_clock.log | head -1); \
	  cp $(LOGS)/6_1_clock.log $(LOGS)/6_1_clock_attempt$$attempt.log; \
	  if [ -z "$$pin" ]; then tail -5 $(LOGS)/6_1_clock.log; exit 1; fi; \
	  if grep -qxF "$$pin" $(RESULTS)/6_1_clock.access 2>/dev/null; then \
	    echo "eco-clock: DRT-1231 again on $$pin"; exit 1; \
	  fi; \
	  echo "eco-clock: attempt $$attempt stopped with DRT-1231 on $$pin"; \
	  echo "$$pin" >> $(RESULTS)/6_1_clock.access; \
	done; \
	echo "eco-clock: no clean route in $(ECO_CLOCK_ATTEMPTS) attempts"; exit 1

# Hold cells whose farthest load lies more than HOLD_MOVE_UM away are moved
# beside that load on the filled database, with the touched nets routed
# again (flow/eco_hold_move.tcl), before the threshold swaps. A pin named in
# DRT-1231 is listed in 6_1_hold_move.access and the session runs again
# from the filled database, as for eco-clock.
HOLD_MOVE_UM       ?= 40
HOLD_MOVE_ATTEMPTS ?= 3

.PHONY: eco-hold-move
eco-hold-move:
	rm -f $(RESULTS)/6_1_hold_move.access
	for attempt in $$(seq $(HOLD_MOVE_ATTEMPTS)); do \
	  if $(call ORFS_RUN,flow/eco_hold_move.tcl,6_1_hold_move) FSYNC_HOLD_MOVE_UM=$(HOLD_MOVE_UM) > /dev/null; then \
	    grep "^eco_hold_move:" $(LOGS)/6_1_hold_move.log | grep -v " moved by legalization"; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/6_1_hold_move.log | head -1); \
	  cp $(LOGS)/6_1_hold_move.log $(LOGS)/6_1_hold_move_attempt$$attempt.log; \
	  if [ -z "$$pin" ]; then tail -5 $(LOGS)/6_1_hold_move.log; exit 1; fi; \
	  if grep -qxF "$$pin" $(RESULTS)/6_1_hold_move.access 2>/dev/null; then \
	    echo "eco-hold-move: DRT-1231 again on $$pin"; exit 1; \
	  fi; \
	  echo "eco-hold-move: attempt $$attempt stopped with DRT-1231 on $$pin"; \
	  echo "$$pin" >> $(RESULTS)/6_1_hold_move.access; \
	done; \
	echo "eco-hold-move: no clean route in $(HOLD_MOVE_ATTEMPTS) attempts"; exit 1

.PHONY: eco-slew
eco-slew:
	$(call ORFS_RUN,flow/eco_slew.tcl,6_1_slew)

eco-swaps:
	rm -f $(RESULTS)/6_1_eco.* $(RESULTS)/6_1_eco_* $(REPORTS)/6_1_eco_*
	$(call ORFS_RUN,flow/eco.tcl,6_1_eco) $(ECO_SESSION) FSYNC_ECO_EXTRACT=1 \
	  FSYNC_ECO_MODE=func FSYNC_ECO_CORNER=slow FSYNC_ECO_MARGIN=$(ECO_MARGIN)
	grep "^eco:" $(LOGS)/6_1_eco.log
	for mode in $(MODES); do \
	  for corner in fast slow; do \
	    $(call ORFS_RUN,flow/eco_fast.tcl,6_1_eco_hold_$${mode}_$$corner) $(ECO_SESSION) \
	      FSYNC_ECO_MODE=$$mode FSYNC_ECO_CORNER=$$corner > /dev/null \
	      || { tail -5 $(LOGS)/6_1_eco_hold_$${mode}_$$corner.log; exit 1; }; \
	    grep "^eco_fast:" $(LOGS)/6_1_eco_hold_$${mode}_$$corner.log; \
	  done; \
	done
	touch $(RESULTS)/6_1_eco.rejected
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory -j$(ECO_JOBS) --output-sync=target ECO_ROUND=$$round \
	    $(foreach scene,$(ECO_SCENES),eco-check-$(scene)); \
	  grep -h "^eco_check: round" $(foreach scene,$(ECO_SCENES),$(LOGS)/6_1_eco_$(scene)_$$round.log); \
	  cat $(foreach scene,$(ECO_SCENES),$(RESULTS)/6_1_eco_$(scene).reject) > $(RESULTS)/6_1_eco.round; \
	  if ! grep -q . $(RESULTS)/6_1_eco.round; then \
	    echo "eco: no endpoint worse in any mode or corner in round $$round"; exit 0; \
	  fi; \
	  cat $(RESULTS)/6_1_eco.round >> $(RESULTS)/6_1_eco.rejected; \
	done; \
	echo "eco: swaps still rejected in round $(ECO_ROUNDS)"; exit 1

eco-check-%:
	$(call ORFS_RUN,flow/eco_check.tcl,6_1_eco_$*_$(ECO_ROUND)) $(ECO_SESSION) FSYNC_ECO_ROUND=$(ECO_ROUND) \
	  FSYNC_ECO_MODE=$(word 1,$(subst _, ,$*)) FSYNC_ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	  > /dev/null || { tail -5 $(LOGS)/6_1_eco_$*_$(ECO_ROUND).log; exit 1; }

.PHONY: cts grt route final
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# Hold buffers counted by the session that added them and by the class of
# their endpoints, from the lists that hold_mode.tcl writes. HOLD_STAGE=grt
# counts the global route database with its sessions too.
HOLD_STAGE ?= tree
HOLD_DB    ?= $(if $(filter grt,$(HOLD_STAGE)),$(RESULTS)/5_1_grt.odb,$(RESULTS)/4_cts.odb)
HOLD_LISTS ?= $(REPORTS)
HOLD_TABLE ?= $(REPORTS)/hold_classes.txt
HOLD_CASES := $(sort $(wildcard tests/cases/hold_bad_*.args))

.PHONY: hold-classes hold-classes-selftest
hold-classes:
	FSYNC_HOLD_DB=$(HOLD_DB) FSYNC_HOLD_LISTS=$(HOLD_LISTS) FSYNC_HOLD_TABLE=$(HOLD_TABLE) FSYNC_HOLD_STAGE=$(HOLD_STAGE) \
	  openroad -no_init -no_splash -exit scripts/hold_classes.tcl

hold-classes-selftest:
	@test -n "$(HOLD_CASES)"
	@mkdir -p $(LOGS) $(REPORTS)
	@for case in $(HOLD_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  test -n "$$expected"; \
	  if $(MAKE) --no-print-directory hold-classes HOLD_TABLE=$(REPORTS)/hold_selftest.txt \
	       $$(grep -v '^#' $$case | tr '\n' ' ') > $(LOGS)/hold_selftest.out 2>&1; then \
	    echo "hold-classes passed a bad input: $$case"; exit 1; \
	  elif ! grep -q "^FAIL: .*$$expected" $(LOGS)/hold_selftest.out; then \
	    echo "hold-classes rejected $$case without '$$expected'"; exit 1; \
	  else \
	    echo "rejected as expected: $$case"; \
	  fi; \
	done

# ============================================================================
# Checks
# ============================================================================

# The flow check reads the global placement, where the chains are stitched.
# The floorplan check and the early sign-off read the legal placement, since
# global placement leaves cells across the edges of blockages.
CHECK_DB  ?= $(RESULTS)/3_3_place_gp.odb
PLACED_DB ?= $(RESULTS)/3_place.odb

# 1 once the database is legalized, so that cells are checked on the rails
CHECK_LEGAL ?= 0

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

MODES := func shift capture

.PHONY: ci-flow
ci-flow: $(RESULTS)/3_3_place_gp.odb
	@failed=""; \
	for mode in $(MODES); do \
	  $(call ORFS_RUN,scripts/check_flow.tcl,check_flow_$$mode) \
	    FSYNC_CHECK_DB=$(CHECK_DB) FSYNC_CHECK_MODE=$$mode FSYNC_CHECK_LEGAL=$(CHECK_LEGAL) \
	    FSYNC_CHECK_SDC=$(abspath constraints)/hoopoe_fsync_$$mode.sdc \
	    || failed="$$failed $$mode"; \
	done; \
	grep -h "^figure" $(foreach mode,$(MODES),$(LOGS)/check_flow_$(mode).log) || true; \
	if [ -n "$$failed" ]; then echo "ci-flow failed in:$$failed"; exit 1; fi

.PHONY: check-floorplan
check-floorplan: $(PLACED_DB)
	$(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan) \
	  FSYNC_CHECK_DB=$(PLACED_DB) FSYNC_SYNTH_DB=$(RESULTS)/1_synth.odb

# Each case spoils one property of the placed design in memory, and the check
# must reject it with the message named on the case's "expected" line.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_bad_*.tcl))

.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(PLACED_DB)
	@test -n "$(FLOORPLAN_CASES)"
	@for case in $(FLOORPLAN_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  test -n "$$expected"; \
	  if $(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan_selftest) \
	       FSYNC_CHECK_DB=$(PLACED_DB) FSYNC_SYNTH_DB=$(RESULTS)/1_synth.odb \
	       FSYNC_CHECK_SPOIL=$(abspath $$case) > $(LOGS)/selftest.out 2>&1; then \
	    echo "check-floorplan passed a bad input: $$case"; exit 1; \
	  elif ! grep -q "^FAIL: .*$$expected" $(LOGS)/selftest.out; then \
	    echo "check-floorplan rejected $$case without '$$expected'"; exit 1; \
	  else \
	    echo "rejected as expected: $$case"; \
	  fi; \
	done
	@if $(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan_selftest) \
	     FSYNC_CHECK_DB=$(RESULTS)/missing.odb FSYNC_SYNTH_DB=$(RESULTS)/1_synth.odb \
	     > $(LOGS)/selftest.out 2>&1; then \
	  echo "check-floorplan passed a missing database"; exit 1; \
	elif ! grep -q "^FAIL: missing input" $(LOGS)/selftest.out; then \
	  echo "check-floorplan rejected a missing database without naming it"; exit 1; \
	else \
	  echo "rejected as expected: missing database"; \
	fi

# The same for the flow check, with a spoiled SDC in place of a mode's own.
FLOW_CASES := $(sort $(wildcard tests/cases/flow_bad_*.sdc))

.PHONY: check-flow-selftest
check-flow-selftest: $(CHECK_DB)
	@test -n "$(FLOW_CASES)"
	@for case in $(FLOW_CASES); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  test -n "$$expected"; \
	  if $(call ORFS_RUN,scripts/check_flow.tcl,check_flow_selftest) \
	       FSYNC_CHECK_DB=$(CHECK_DB) FSYNC_CHECK_MODE=selftest \
	       FSYNC_CHECK_SDC=$(abspath $$case) > $(LOGS)/selftest.out 2>&1; then \
	    echo "check_flow passed a bad input: $$case"; exit 1; \
	  elif ! grep -q "^FAIL: .*$$expected" $(LOGS)/selftest.out; then \
	    echo "check_flow rejected $$case without '$$expected'"; exit 1; \
	  else \
	    echo "rejected as expected: $$case"; \
	  fi; \
	done

# Unit benches, each built by Verilator on the RTL and the cell and macro
# models. A bench passes when the last line that it prints is BENCH PASS.
UNIT_BENCHES := $(sort $(wildcard tb/unit/*_tb.sv))
UNIT_OUT     := build/unit
UNIT_JOBS    ?= 2
UNIT_SECONDS := 600

# Named runs of a bench, each a simulation of its own; a bench not listed
# runs its default test.
UNIT_RUNS_r_tick_tb := drift guard skip early first period resume resume_first jitter bound round early_cadence \
                       late_after_skip lock_late confirm_early displaced step_then_displaced two_early \
                       step_two_early two_late late_then_early guard_early
UNIT_RUNS_w_side_tb := random short_slices room abort rx_reset disable high_offset cut later_fault

.PHONY: unit-bench
unit-bench:
	@mkdir -p $(UNIT_OUT)
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  if ! verilator --binary --timing -j $(UNIT_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --top-module $$name --Mdir $(UNIT_OUT)/$$name -o sim \
	       $$(jq -r '.files[]' design.json) tb/models/*.sv $$bench > $(UNIT_OUT)/$$name.build.log 2>&1; then \
	    echo "$$name: build failed"; failed="$$failed $$name"; continue; \
	  fi; \
	  case $$name in \
	    r_tick_tb) tests="$(UNIT_RUNS_r_tick_tb)";; \
	    w_side_tb) tests="$(UNIT_RUNS_w_side_tb)";; \
	    *)         tests=default;; \
	  esac; \
	  for test in $$tests; do \
	    if [ "$$test" = default ]; then label=$$name; args=""; else label=$$name.$$test; args="+test=$$test"; fi; \
	    timeout $(UNIT_SECONDS) $(UNIT_OUT)/$$name/sim $$args > $(UNIT_OUT)/$$label.log 2>&1 || true; \
	    result=$$(grep -v '^- ' $(UNIT_OUT)/$$label.log | tail -1 || true); \
	    echo "$$label: $$result"; \
	    if [ "$$result" != "BENCH PASS" ]; then failed="$$failed $$label"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-bench failed:$$failed"; exit 1; fi

# RTL proofs, each with its bad inputs. A proof that runs past the time limit
# fails. A bad input counts as rejected only when its log shows a
# counterexample, because a proof left undecided also ends in an error.
PROOF_SECONDS := 300

define proof_selftest
	@test -n "$(wildcard $(1))"
	@for case in $(1); do \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  test -n "$$expected"; \
	  if timeout $(PROOF_SECONDS) yosys -q -l $(LOGS)/proof_selftest.log $$case > /dev/null 2>&1; then \
	    echo "proof passed a bad input: $$case"; exit 1; \
	  elif ! grep -q "$$expected" $(LOGS)/proof_selftest.log; then \
	    echo "proof rejected $$case without '$$expected'"; exit 1; \
	  else \
	    echo "rejected as expected: $$case"; \
	  fi; \
	done
endef

# Proof behind the reset false path of the shift SDC, and its bad input
.PHONY: proof-rst-bypass
proof-rst-bypass:
	@mkdir -p $(LOGS)
	timeout $(PROOF_SECONDS) yosys -q -l $(LOGS)/proof_rst_bypass.log scripts/rst_bypass.ys
	$(call proof_selftest,tests/cases/proof_bad_rst_bypass*.ys)

# Range of the ring size register, which keeps the ring limit a multiple of
# 4096, and its bad input
.PHONY: proof-ring-size
proof-ring-size:
	@mkdir -p $(LOGS)
	timeout $(PROOF_SECONDS) yosys -q -l $(LOGS)/proof_ring_size.log scripts/ring_size.ys
	$(call proof_selftest,tests/cases/proof_bad_ring_size*.ys)

# Load-enable banks and their duty in the bench's workload run, for the
# choice of clock-gated banks. The counters are added to a flattened RTL
# netlist, which runs under the locked bench as the sign-off bench run does.
BANK_DUTY     := build/bank_duty
BANK_DUTY_RUN  = $(shell jq -r '.bench.plusargs[0]' design.json) +period_ns=$(shell jq -r '.clocks[0].period_ns' design.json)

.PHONY: bank-duty
bank-duty:
	@mkdir -p $(BANK_DUTY)
	BANK_DUTY_OUT=$(BANK_DUTY) NUM_FLOWS=$(NUM_FLOWS) yosys -q -l $(BANK_DUTY)/yosys.log -c scripts/bank_duty.tcl
	python3 scripts/bank_duty.py instrument $(BANK_DUTY)/banks.json $(BANK_DUTY)/netlist.v \
	  $(BANK_DUTY)/netlist_counted.v $(BANK_DUTY)/counters.json
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module fsync_tb --Mdir $(BANK_DUTY)/obj -o bench \
	  tb/models/*.sv $(BANK_DUTY)/netlist_counted.v tb/fsync_model_pkg.sv tb/fsync_tb.sv > $(BANK_DUTY)/build.log 2>&1
	python3 scripts/bank_duty.py aside $(BANK_DUTY)/obj
	$(MAKE) -s -C $(BANK_DUTY)/obj -f Vfsync_tb.mk -j $(NUM_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(BANK_DUTY)/build.log 2>&1
	$(BANK_DUTY)/obj/bench +verilator+seed+1 $(BANK_DUTY_RUN) > $(BANK_DUTY)/workload.log
	python3 scripts/bank_duty.py table $(BANK_DUTY)/counters.json $(BANK_DUTY)/workload.log $(BANK_DUTY)

# layout picture for runs/ and the README
PICTURE_DB  ?= $(RESULTS)/6_final.odb
PICTURE_PNG ?= runs/hoopoe_fsync_route.png

.PHONY: picture
picture: $(PICTURE_DB)
	QT_QPA_PLATFORM=offscreen FSYNC_PICTURE_DB=$(PICTURE_DB) \
	  FSYNC_PICTURE_PNG=$(REPORTS)/layout_large.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	klayout -zz -rd src=$(REPORTS)/layout_large.png -rd dst=$(abspath $(PICTURE_PNG)) \
	  -rd width=800 -r scripts/scale_picture.py
	test -s $(PICTURE_PNG)

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS := $(abspath build/views)

# VIEW_DB, VIEW_GDS and VIEW_PARASITICS=global_routing point the views at an
# unrouted database, for trials only.
VIEW_DB          ?= $(RESULTS)/6_final.odb
VIEW_GDS         ?= $(RESULTS)/6_final.gds
VIEW_PARASITICS  ?= extract
VIEW_TOLERANCE   ?= 10
VIEW_CHECK_OUT   ?= $(abspath build/checks/views_check)

.PHONY: views views-check
views: $(VIEW_DB)
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/*
	if [ -f $(VIEW_GDS) ]; then cp $(VIEW_GDS) $(VIEWS)/hoopoe_fsync.gds; else echo "views: no GDS at $(VIEW_GDS)"; fi
	cp $(foreach mode,$(MODES),constraints/hoopoe_fsync_$(mode).sdc) $(VIEWS)/
	sed '/^set_driving_cell/d; /^set_load/d' $(FLOW_SDC) > $(VIEWS)/hoopoe_fsync_model.sdc
	for corner in slow fast; do \
	  $(call ORFS_RUN,flow/views.tcl,views_$$corner) FSYNC_VIEW_CORNER=$$corner \
	    FSYNC_VIEW_DB=$(VIEW_DB) FSYNC_VIEW_PARASITICS=$(VIEW_PARASITICS) \
	    FSYNC_VIEWS_DIR=$(VIEWS) FSYNC_VIEW_SDC=$(VIEWS)/hoopoe_fsync_model.sdc; \
	done
	ls -l $(VIEWS)

# Each corner is read back in two sessions, the block's netlist with its
# SPEF and then the abstract and model under a wrapper, since one session
# cannot hold a module and a Liberty cell of the same name. A missing view,
# pin or path fails at once, and the port timing goes to the verdict as
# three items a corner.
views-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	@rm -f $(VIEW_CHECK_OUT)/*.txt $(VIEW_CHECK_OUT)/*.rpt $(VIEW_CHECK_OUT)/*.items
	@failed=""; \
	for corner in slow fast; do \
	  for side in block model; do \
	    log=$(VIEW_CHECK_OUT)/$${side}_$$corner.log; \
	    if ! $(call CHECK_ORFS_RUN,scripts/views_check.tcl,views_check_$${side}_$$corner) \
	         FSYNC_VIEWS_DIR=$(VIEWS) FSYNC_VIEW_CORNER=$$corner FSYNC_READBACK_SIDE=$$side \
	         FSYNC_READBACK_OUT=$(VIEW_CHECK_OUT) FSYNC_VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	         FSYNC_CHECK_SPOIL=$(CHECK_SPOIL) > $$log 2>&1; then \
	      grep "^FAIL" $$log || { echo "FAIL: views_check $$side $$corner stopped"; tail -5 $$log; }; \
	      failed="$$failed $$side/$$corner"; break; \
	    fi; \
	  done; \
	  cat $(VIEW_CHECK_OUT)/views_check_$$corner.rpt 2>/dev/null | grep -v "^FAIL" || true; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check failed:$$failed"; exit 1; fi
	$(VERDICT) views_check $(PENDING) 3 $(VIEW_CHECK_OUT)/views_check_slow.items \
	  $(VIEW_CHECK_OUT)/views_check_fast.items

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: bench early signoff

# own check targets
OWN_CHECKS ?=
include scripts/checks.mk

bench:
	signoff run signoff/hoopoe_fsync.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

early: $(PLACED_DB)
	signoff run signoff/hoopoe_fsync.toml --early $(PLACED_DB) --out build/signoff-early

# The whole sign-off: the command on the final database, the floorplan check
# on the routed design, the hand-off views and the project's own checks. Each
# step runs even if an earlier one fails.
# The self-tests of the own checks run last, on the same routed database.
SIGNOFF_STEPS := signoff-run power-classes check-floorplan-final views views-check $(OWN_CHECKS) checks-selftest

signoff: $(RESULTS)/6_final.odb
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

.PHONY: signoff-run check-floorplan-final
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-run: $(RESULTS)/6_final.odb
	signoff run signoff/hoopoe_fsync.toml --out build/signoff $(SIGNOFF_ARGS)

check-floorplan-final: $(RESULTS)/6_final.odb
	$(call ORFS_RUN,scripts/check_floorplan.tcl,check_floorplan_final) \
	  FSYNC_CHECK_DB=$(RESULTS)/6_final.odb FSYNC_SYNTH_DB=$(RESULTS)/1_synth.odb

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS := bench unit-bench proof-rst-bypass proof-ring-size ci-flow early check-floorplan check-floorplan-selftest check-flow-selftest

.PHONY: ci
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi
