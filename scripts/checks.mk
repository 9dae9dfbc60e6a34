# ============================================================================
# checks.mk
# Own sign-off checks beside the signoff command
# ============================================================================

CHECKS        ?= $(abspath build/checks)
CHECK_CORES   ?= 2
CHECK_TIMEOUT ?= 3600
PENDING       ?= $(abspath signoff/pending)
VERDICT       := tclsh scripts/netlist/verdict.tcl

# a Tcl file that spoils the database in memory, for the self-test
CHECK_SPOIL ?=

ROUTED_DB   ?= $(RESULTS)/6_final.odb
SYNTH_DB    ?= $(RESULTS)/1_synth.odb
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt

# OpenROAD sessions of these checks use two threads.
CHECK_ORFS_RUN = timeout $(CHECK_TIMEOUT) $(ORFS) NUM_CORES=$(CHECK_CORES) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_CORES) -exit

# ============================================================================
# Clock report
# ============================================================================

# One session a mode and corner, so that no corner's latency leaks into
# another. ASAP7 has one set of extraction rules, so one SPEF serves every
# corner. A CLOCK_SPEF holding the word CORNER names one file a corner, and
# CLOCK_PARASITICS=placement estimates them instead (placed and CTS
# databases only).
CLOCK_DB         ?= $(ROUTED_DB)
CLOCK_SPEF       ?= $(RESULTS)/6_final.spef
CLOCK_PARASITICS ?= spef
CLOCK_MODES      ?= func shift capture
CLOCK_CORNERS    ?= SS FF TT
CLOCK_OUT        ?= $(CHECKS)/clock_report

define clock_report_run
	@mkdir -p $(CLOCK_OUT)
	@printf "%-8s %-6s %-5s %-9s %6s %8s %8s %8s %8s  %s\n" mode corner group clock sinks \
	  "min(ps)" "mean(ps)" "max(ps)" "skew(ps)" parasitics > $(CLOCK_OUT)/clock_table.txt
	@rm -f $(CLOCK_OUT)/*.items
	@for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    if [ "$(CLOCK_PARASITICS)" = placement ]; then parasitics=placement; \
	    else parasitics=$$(echo "$(CLOCK_SPEF)" | sed "s/CORNER/$$corner/g"); fi; \
	    $(call CHECK_ORFS_RUN,scripts/clock_report.tcl,clock_report_$${mode}_$$corner) \
	      FSYNC_CLOCK_DB=$(CLOCK_DB) FSYNC_CLOCK_MODE=$$mode FSYNC_CLOCK_CORNER=$$corner \
	      FSYNC_CLOCK_PARASITICS=$$parasitics \
	      FSYNC_CLOCK_SDC=$(abspath constraints)/hoopoe_fsync_$$mode.sdc \
	      FSYNC_CLOCK_RESULT=$(CLOCK_OUT)/$${mode}_$$corner.items \
	      FSYNC_CLOCK_TABLE=$(CLOCK_OUT)/clock_table.txt \
	      FSYNC_CHECK_SPOIL=$(CHECK_SPOIL) > $(CLOCK_OUT)/$${mode}_$$corner.log 2>&1 \
	      || { grep "^FAIL" $(CLOCK_OUT)/$${mode}_$$corner.log || tail -5 $(CLOCK_OUT)/$${mode}_$$corner.log; }; \
	  done; \
	done
	@cat $(CLOCK_OUT)/clock_table.txt
	$(VERDICT) clock_report $(PENDING) $$(( 4 * $(words $(CLOCK_MODES)) )) \
	  $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(mode)_$(corner).items))
endef

.PHONY: clock-report
clock-report:
	$(clock_report_run)

# ============================================================================
# SLVT share
# ============================================================================

SLVT_OUT ?= $(CHECKS)/slvt_share

define slvt_share_run
	@mkdir -p $(SLVT_OUT)
	@rm -f $(SLVT_OUT)/$(2).items
	FSYNC_SLVT_DB=$(1) FSYNC_SLVT_STAGE=$(2) FSYNC_SLVT_RESULT=$(SLVT_OUT)/$(2).items \
	  FSYNC_CHECK_SPOIL=$(CHECK_SPOIL) $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(SLVT_OUT)/$(2).log 2>&1 \
	  || true
	@grep "^slvt_share\|^FAIL" $(SLVT_OUT)/$(2).log || tail -5 $(SLVT_OUT)/$(2).log
	$(VERDICT) slvt_share $(PENDING) 1 $(SLVT_OUT)/$(2).items
endef

.PHONY: slvt-share slvt-share-placed
slvt-share:
	$(call slvt_share_run,$(ROUTED_DB),routed)

slvt-share-placed:
	$(call slvt_share_run,$(PLACED_DB),placed)

# ============================================================================
# Netlist simulations
# ============================================================================

# Cell models: the kit's combinational models and the project's sequential
# ones, each copied for the three threshold flavors.
KIT_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS  := $(CHECKS)/cells
CELL_SOURCES := tb/netlist/asap7_seq_base.v $(foreach flavor,L R SL,$(CELL_MODELS)/kit_$(flavor).v $(CELL_MODELS)/seq_$(flavor).v)
SIM_SOURCES   = $(CELL_SOURCES) $(sort $(wildcard tb/models/fake*.sv))

# The kit's 10 ps time precision would round every SDF delay, so the
# models are read at 1 ps.
$(CELL_MODELS)/kit_%.v:
	@mkdir -p $(CELL_MODELS)
	cat $(foreach group,AO OA SIMPLE INVBUF,$(KIT_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g; s#^`timescale 1ns/10ps#`timescale 1ns/1ps#' > $@.new
	mv $@.new $@

$(CELL_MODELS)/seq_%.v: tb/netlist/asap7_seq_cells.v
	@mkdir -p $(CELL_MODELS)
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_$*/g' $< > $@

.PHONY: cell-models
cell-models: $(CELL_SOURCES)

# $(1) check, $(2) testbench, $(3) database, $(4) output folder, $(5) simulator
# arguments, $(6) netlist settings, $(7) compiler arguments
define netlist_sim
	@mkdir -p $(4)
	@rm -f $(4)/$(1).items $(4)/$(1).v $(4)/$(1).vvp
	FSYNC_NETLIST_DB=$(3) FSYNC_NETLIST_OUT=$(4)/$(1).v FSYNC_CHECK_SPOIL=$(CHECK_SPOIL) $(6) \
	  $(CHECK_OPENROAD) scripts/netlist/write_netlist.tcl > $(4)/$(1).netlist.log 2>&1 \
	  || { grep "^FAIL" $(4)/$(1).netlist.log || tail -5 $(4)/$(1).netlist.log; }
	@grep "^gate_watch:" $(4)/$(1).netlist.log || true
	test -s $(4)/$(1).v
	timeout $(CHECK_TIMEOUT) iverilog -g2012 -I tb/netlist $(7) -s $(2) -o $(4)/$(1).vvp \
	  tb/netlist/$(2).sv $(SIM_SOURCES) $(4)/$(1).v
	timeout $(CHECK_TIMEOUT) vvp -n $(4)/$(1).vvp $(5) > $(4)/$(1).log 2>&1 || true
	@grep -v "^ITEM\|^END" $(4)/$(1).log || true
	@grep "^ITEM\|^END" $(4)/$(1).log > $(4)/$(1).items || true
endef

# ---------------------------------------------------------------- scan shift
# Chain lengths come from the stitch report of the same database.
SCAN_DB  ?= $(ROUTED_DB)
SCAN_OUT ?= $(CHECKS)/scan_shift

scan_lengths = $$(awk '$$1 ~ /^[0-9]+$$/ && NF >= 3 {printf "+length%d=%d ", $$1, $$3}' $(1))

.PHONY: scan-shift
scan-shift: $(CELL_SOURCES)
	@test -s $(SCAN_REPORT) || { echo "FAIL: missing input $(SCAN_REPORT)"; exit 1; }
	$(call netlist_sim,scan_shift,scan_shift_tb,$(SCAN_DB),$(SCAN_OUT),$(call scan_lengths,$(SCAN_REPORT)))
	$(VERDICT) scan_shift $(PENDING) 16 $(SCAN_OUT)/scan_shift.items

# ---------------------------------------------------------------- OCC pulses
# The zero-delay run is followed by one run a corner with the SDF of the
# same database. OCC_PARASITICS=placement or global_routing estimates the
# parasitics in place of OCC_SPEF, for databases that are not routed.
OCC_DB           ?= $(ROUTED_DB)
OCC_OUT          ?= $(CHECKS)/occ_sim
OCC_SPEF         ?= $(RESULTS)/6_final.spef
OCC_PARASITICS   ?= $(OCC_SPEF)
OCC_CORNERS      ?= SS FF
OCC_TOLERANCE    ?= 50

# Units that must have a clock gate on each clock, as clock:unit. One gate
# of each is watched, and of any other unit and clock found with gates.
OCC_GATE_UNITS   ?= core:u_slots core:u_index core:u_writer core:u_tll core:u_sched \
                    core:u_reader core:u_regs core:u_time cfg:u_regs

# 8 items of the OCCs and 3 of the watched gates, in each run
OCC_ITEMS        := 11
OCC_WATCH         = FSYNC_GATE_WATCH=$(OCC_OUT)/occ_sim.watch/occ_gates.svh FSYNC_GATE_UNITS="$(OCC_GATE_UNITS)"

.PHONY: occ-sim
occ-sim: $(CELL_SOURCES)
	@rm -rf $(OCC_OUT)/occ_sim.watch
	@mkdir -p $(OCC_OUT)/occ_sim.watch
	$(call netlist_sim,occ_sim,occ_tb,$(OCC_DB),$(OCC_OUT),,$(OCC_WATCH),-I $(OCC_OUT)/occ_sim.watch)
	@for corner in $(OCC_CORNERS); do \
	  run=$(OCC_OUT)/occ_sim_$$corner; \
	  rm -rf $$run.items $$run.v $$run.sdf $$run.vvp $$run.watch; \
	  mkdir -p $$run.watch; \
	  $(call CHECK_ORFS_RUN,scripts/netlist/write_sdf.tcl,occ_sim_sdf_$$corner) \
	    FSYNC_NETLIST_DB=$(OCC_DB) FSYNC_NETLIST_OUT=$$run.v FSYNC_SDF_OUT=$$run.sdf \
	    FSYNC_SDF_CORNER=$$corner FSYNC_SDF_PARASITICS=$(OCC_PARASITICS) \
	    FSYNC_GATE_WATCH=$$run.watch/occ_gates.svh FSYNC_GATE_UNITS="$(OCC_GATE_UNITS)" \
	    FSYNC_CHECK_SPOIL=$(CHECK_SPOIL) > $$run.sdf.log 2>&1 \
	    || { grep "^FAIL" $$run.sdf.log || tail -5 $$run.sdf.log; continue; }; \
	  grep "^write_sdf:\|^gate_watch:" $$run.sdf.log; \
	  timeout $(CHECK_TIMEOUT) iverilog -g2012 -gspecify -ginterconnect -DSDF_NETLIST -I tb/netlist -I $$run.watch \
	    -s occ_tb -o $$run.vvp tb/netlist/occ_tb.sv $(SIM_SOURCES) $$run.v || continue; \
	  timeout $(CHECK_TIMEOUT) vvp -n $$run.vvp +sdf=$$run.sdf +corner=$$corner \
	    +tolerance_permille=$(OCC_TOLERANCE) > $$run.log 2>&1 || true; \
	  echo "occ-sim $$corner: $$(grep -c '^SDF ERROR' $$run.log) SDF errors, $$(grep -c '^SDF WARNING' $$run.log) warnings"; \
	  grep "^SDF" $$run.log | sed -E 's/^[^:]*:[^:]*:[0-9]+: //; s/ in occ_tb.*//' | sort | uniq -c | sort -rn | head -5 || true; \
	  grep "^ITEM\|^END" $$run.log > $$run.items || true; \
	  grep "^ITEM" $$run.log || true; \
	done
	$(VERDICT) occ_sim $(PENDING) $$(( $(OCC_ITEMS) * (1 + $(words $(OCC_CORNERS))) )) \
	  $(OCC_OUT)/occ_sim.items $(foreach corner,$(OCC_CORNERS),$(OCC_OUT)/occ_sim_$(corner).items)

# ---------------------------------------------------------------- unknowns after reset
# The synthesized netlist is simulated, not the RTL: Icarus does not read
# every construct of the RTL, and an RTL if or case takes an unknown
# condition as false, which hides the unknowns this check looks for.
XCHECK_DB  ?= $(SYNTH_DB)
XCHECK_OUT ?= $(CHECKS)/xcheck

.PHONY: xcheck
xcheck: $(CELL_SOURCES)
	$(call netlist_sim,xcheck,xcheck_tb,$(XCHECK_DB),$(XCHECK_OUT))
	$(VERDICT) xcheck $(PENDING) 11 $(XCHECK_OUT)/xcheck.items

# ============================================================================
# Power by class
# ============================================================================

# The sign-off power check's instance table and figures, summed by class:
# clock cells by kind and depth, registers, hold buffers, other buffers and
# logic. It needs the sign-off run of the same database.
POWER_SIGNOFF ?= $(abspath build/signoff)
POWER_TABLE   ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_REPORT  ?= $(POWER_SIGNOFF)/report.json
POWER_OUT     ?= $(CHECKS)/power_classes

.PHONY: power-classes
power-classes:
	@mkdir -p $(POWER_OUT)
	FSYNC_POWER_DB=$(ROUTED_DB) FSYNC_POWER_TABLE=$(POWER_TABLE) FSYNC_POWER_REPORT=$(POWER_REPORT) \
	  FSYNC_POWER_OUT=$(POWER_OUT)/power_classes.txt FSYNC_CHECK_SPOIL=$(CHECK_SPOIL) \
	  $(CHECK_OPENROAD) scripts/power_classes.tcl > $(POWER_OUT)/power_classes.log 2>&1 \
	  || { grep "^FAIL" $(POWER_OUT)/power_classes.log || tail -5 $(POWER_OUT)/power_classes.log; exit 1; }
	@cat $(POWER_OUT)/power_classes.txt

# ============================================================================
# All checks
# ============================================================================

# the checks of the final database, which the sign-off target runs
OWN_CHECKS += clock-report slvt-share scan-shift occ-sim xcheck

.PHONY: checks
checks:
	@failed=""; \
	for check in $(OWN_CHECKS) slvt-share-placed; do \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=FAIL; failed="$$failed $$check"; fi; \
	  echo "checks: $$check $$result"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# ============================================================================
# Self-test
# ============================================================================

# Each case in tests/cases must make its check fail with the message on its
# "expected" line. A .tcl case spoils the database in memory, a .args case
# gives the check other inputs, and a .pending case replaces the pending
# list. The clock cases run one mode and corner.
SELFTEST_CASES := $(sort $(wildcard $(foreach check,clock slvt scan occ xcheck views power,tests/cases/$(check)_bad_*)))
SELFTEST_OUT   ?= $(CHECKS)/selftest

.PHONY: checks-selftest
checks-selftest: $(CELL_SOURCES)
	@test -n "$(SELFTEST_CASES)"
	@mkdir -p $(SELFTEST_OUT)
	@failed=""; \
	for file in $(SELFTEST_CASES); do \
	  name=$$(basename $$file); \
	  expected=$$(sed -n 's/^# expected: //p' $$file); \
	  case $$name in \
	    clock_*)  target="clock-report CLOCK_MODES=func CLOCK_CORNERS=SS";; \
	    slvt_*)   target=slvt-share-placed;; \
	    scan_*)   target=scan-shift;; \
	    occ_*)    target=occ-sim;; \
	    xcheck_*) target=xcheck;; \
	    views_*)  target="views-check VIEW_CHECK_OUT=$(SELFTEST_OUT)/$$name";; \
	    power_*)  target=power-classes;; \
	  esac; \
	  case $$name in \
	    *.tcl)     inputs="CHECK_SPOIL=$(abspath .)/$$file";; \
	    *.args)    inputs=$$(grep -v '^#' $$file | tr '\n' ' ');; \
	    *.pending) inputs="PENDING=$(abspath .)/$$file";; \
	  esac; \
	  log=$(SELFTEST_OUT)/$$name.log; \
	  if [ -z "$$expected" ]; then \
	    echo "selftest: $$file has no expected line"; failed="$$failed $$name"; \
	  elif $(MAKE) --no-print-directory $$target $$inputs CHECKS=$(SELFTEST_OUT)/$$name > $$log 2>&1; then \
	    echo "selftest: $$file passed a bad input"; failed="$$failed $$name"; \
	  elif ! grep -Eq "^FAIL: .*$$expected" $$log; then \
	    echo "selftest: $$file was rejected without '$$expected'"; failed="$$failed $$name"; \
	  else \
	    echo "rejected as expected: $$file"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest failed:$$failed"; exit 1; fi

# ============================================================================
# Leaf balance, a what-if report
# ============================================================================

# Threshold twins that would bring the earliest core leaves within 76 ps of
# the latest register at SS in func (scripts/leaf_balance.tcl). It is no
# check and no part of the flow: the swaps are not timed in the other modes
# and corners, and nothing is written back.
BALANCE_SPEF ?= $(abspath build/signoff/parasitics/SS.spef)
BALANCE_OUT  ?= $(CHECKS)/leaf_balance

.PHONY: leaf-balance
leaf-balance:
	@mkdir -p $(BALANCE_OUT)
	$(call CHECK_ORFS_RUN,scripts/leaf_balance.tcl,leaf_balance) FSYNC_BALANCE_DB=$(ROUTED_DB) \
	  FSYNC_BALANCE_SPEF=$(BALANCE_SPEF) FSYNC_BALANCE_SDC=$(abspath constraints)/hoopoe_fsync_func.sdc \
	  FSYNC_BALANCE_LIST=$(BALANCE_OUT)/swaps.txt > $(BALANCE_OUT)/leaf_balance.log 2>&1
	@grep "^leaf_balance: core\|^leaf_balance: [0-9]" $(BALANCE_OUT)/leaf_balance.log
