# Own checks of what the sign-off command does not measure. Each target
# prints one line per item and ends on a PASS or FAIL line.
#
# Inputs are path patterns in which LEVEL and CORNER are replaced. With
# CHECKS_STAGE=place the netlist checks run on the placed databases (no
# parasitics, no clock tree) to bring them up before the back end exists.

CHECKS_STAGE ?= final
CHECKS_THREADS ?= 4
CHECKS_OUT := build/checks

ifeq ($(CHECKS_STAGE),place)
CHECKS_DB ?= build/LEVEL/4_place.odb
CHECKS_NETLIST ?= $(CHECKS_OUT)/LEVEL_4_place.v
CHECKS_SPEF ?=
else
CHECKS_DB ?= build/LEVEL/6_final.odb
CHECKS_NETLIST ?= build/LEVEL/6_final.v
CHECKS_SPEF ?= build/LEVEL/6_final_CORNER.spef
endif
CHECKS_VIEW ?= build/LEVEL/views/LEVEL_CORNER.lib
CHECKS_GDS ?= build/LEVEL/6_final.gds
CHECKS_CHAINS ?= build/LEVEL/reports/scan_chains.txt
CHECKS_SYNTH ?= build/LEVEL/1_synth.v
CHECKS_IR_REPORT ?= build/signoff/LEVEL/report.json
CHECKS_SIGNOFF_REPORT ?= build/signoff/LEVEL/report.json
CHECKS_HANDOFF ?= build/LEVEL/handoff

checks_path = $(subst CORNER,$(3),$(subst LEVEL,$(2),$(1)))
checks_part = $(call checks_path,$(1),track_partition,$(2))
checks_top = $(call checks_path,$(1),moonsnail_trg,$(2))

# Placed netlists are written here from the databases as they stand. They
# are no make targets, so that a check never starts the flow.
ifeq ($(CHECKS_STAGE),place)
checks_netlists = for level in track_partition moonsnail_trg; do \
    db=build/$$level/4_place.odb; netlist=$(CHECKS_OUT)/$${level}_4_place.v; \
    if [ -f $$db ] && [ ! $$netlist -nt $$db ]; then \
      openroad -exit -no_init <(printf 'read_db %s\nwrite_verilog %s\n' $$db $$netlist) > $(CHECKS_OUT)/$${level}_4_place.log 2>&1 \
        || echo "FAIL writing $$netlist from $$db"; \
    fi; \
  done
else
checks_netlists = true
endif

# Runs a check with its output in a log, shows its item and verdict lines
# and counts a run without a PASS line as failed. A PASS line may end in a
# note in parentheses.
checks_run = status=0; runs=$$((runs + 1)); $(2) > $(1) 2>&1 || status=$$?; \
  grep -E '^(ok |FAIL|parasitics|.*: (PASS|FAIL)( .*)?$$)' $(1) || true; \
  if [ $$status -ne 0 ] || ! tail -1 $(1) | grep -qE ': PASS( \(.*\))?$$'; then failed=$$((failed + 1)); fi

# The final line of an aggregate target.
checks_verdict = if [ $$failed -ne 0 ]; then echo "$(1): FAIL ($$failed of $$runs runs)"; exit 1; fi; \
  echo "$(1): PASS ($$runs runs)"

.PHONY: check-all check-flat-timing check-clk-ro check-clock-spread check-views check-handoff-sdc check-tm2 check-ir-shares check-fourstate check-scan-shift check-bad check-supply-sources \
  check-antenna-strict

check-all: check-flat-timing check-clk-ro check-clock-spread check-views check-handoff-sdc check-tm2 check-ir-shares check-fourstate check-scan-shift check-supply-sources \
  check-antenna-strict

# flat timing of both levels, each mode and corner in a session of its own
check-flat-timing:
	@mkdir -p $(CHECKS_OUT)
	@$(checks_netlists)
	@failed=0; runs=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef_top=$(call checks_top,$(CHECKS_SPEF),$$corner); \
	    spef_part=$(call checks_part,$(CHECKS_SPEF),$$corner); \
	    $(call checks_run,$(CHECKS_OUT)/flat_timing_$${mode}_$$corner.log, \
	      MODE=$$mode CORNER=$$corner TOP_SPEF=$$spef_top PARTITION_SPEF=$$spef_part \
	      TOP_NETLIST=$(call checks_top,$(CHECKS_NETLIST)) PARTITION_NETLIST=$(call checks_part,$(CHECKS_NETLIST)) \
	      PATHS=$(CHECKS_OUT)/flat_timing_$${mode}_$$corner.txt \
	      sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl); \
	  done; \
	done; \
	$(call checks_verdict,check-flat-timing)

# clk_ro insertion and the balance of the pass-through stages at each corner
check-clk-ro:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	for corner in slow typ fast; do \
	  $(call checks_run,$(CHECKS_OUT)/clk_ro_$$corner.log, \
	    LEVEL=moonsnail_trg CORNER=$$corner THREADS=$(CHECKS_THREADS) \
	    DB=$(call checks_top,$(CHECKS_DB)) SPEF=$(call checks_top,$(CHECKS_SPEF),$$corner) \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_clk_ro.tcl); \
	done; \
	$(call checks_verdict,check-clk-ro)

# arrival spread of the top's own registers per clock, and of each clock's
# port registers from the mean, at each corner
check-clock-spread:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	for corner in slow typ fast; do \
	  $(call checks_run,$(CHECKS_OUT)/clock_spread_$$corner.log, \
	    LEVEL=moonsnail_trg CORNER=$$corner THREADS=$(CHECKS_THREADS) \
	    DB=$(call checks_top,$(CHECKS_DB)) SPEF=$(call checks_top,$(CHECKS_SPEF),$$corner) \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_clock_spread.tcl); \
	done; \
	$(call checks_verdict,check-clock-spread)

# each level's timing views read back against its routed layout at the
# same corner, the top's against the flat design
check_views_top = LEVEL=moonsnail_trg CORNER=$(2) NETLIST=$(call checks_top,$(CHECKS_NETLIST)) \
  SPEF=$(call checks_top,$(CHECKS_SPEF),$(2)) PARTITION_NETLIST=$(call checks_part,$(CHECKS_NETLIST)) \
  PARTITION_SPEF=$(call checks_part,$(CHECKS_SPEF),$(2)) VIEW=$(1) \
  sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_views.tcl

check-views:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	for corner in slow typ fast; do \
	  $(call checks_run,$(CHECKS_OUT)/views_track_partition_$$corner.log, \
	    LEVEL=track_partition CORNER=$$corner THREADS=$(CHECKS_THREADS) \
	    DB=$(call checks_part,$(CHECKS_DB)) SPEF=$(call checks_part,$(CHECKS_SPEF),$$corner) \
	    VIEW=$(call checks_part,$(CHECKS_VIEW),$$corner) \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_views.tcl); \
	done; \
	for corner in slow typ fast; do \
	  $(call checks_run,$(CHECKS_OUT)/views_moonsnail_trg_$$corner.log, \
	    $(call check_views_top,$(call checks_top,$(CHECKS_VIEW),$$corner),$$corner)); \
	done; \
	$(call checks_verdict,check-views)

# each level's hand-off SDCs read alone with its hand-off netlist, Liberty
# and parasitics, against sign-off's slack of the same mode and corner
check-handoff-sdc:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	for level in track_partition moonsnail_trg; do \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      $(call checks_run,$(CHECKS_OUT)/handoff_sdc_$${level}_$${mode}_$$corner.log, \
	        LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(call checks_path,$(CHECKS_HANDOFF),$${level}) \
	        BLOCK_HANDOFF=$(subst LEVEL,MASTER,$(CHECKS_HANDOFF)) REPORT=$(call checks_path,$(CHECKS_SIGNOFF_REPORT),$${level}) \
	        sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_handoff_sdc.tcl); \
	    done; \
	  done; \
	done; \
	$(call checks_verdict,check-handoff-sdc)

# the committed feed points of both levels' IR-drop runs against the top's
# routed grid
check-supply-sources:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	$(call checks_run,$(CHECKS_OUT)/supply_sources.log, \
	  scripts/check_supply_sources.sh $(call checks_top,$(CHECKS_DB)) signoff/track_partition.sources.toml \
	    signoff/moonsnail_trg.sources.toml $(CHECKS_OUT)/supply_sources); \
	$(call checks_verdict,check-supply-sources)

# TopMetal2 spacing (TM2.bR) on each level's GDS; the partition's grid ends
# on TopMetal1, so it may have no TopMetal2 at all
check-tm2:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	$(call checks_run,$(CHECKS_OUT)/tm2_track_partition.log, \
	  $(PYTHON_EXE) scripts/check_tm2_spacing.py $(call checks_part,$(CHECKS_GDS)) --map $(PLATFORM)/sg13g2.map --allow-empty); \
	$(call checks_run,$(CHECKS_OUT)/tm2_moonsnail_trg.log, \
	  $(PYTHON_EXE) scripts/check_tm2_spacing.py $(call checks_top,$(CHECKS_GDS)) --map $(PLATFORM)/sg13g2.map); \
	$(call checks_verdict,check-tm2)

# The kit's antenna deck in its stricter form, on the top's layout only.
# The top holds each partition's layout cell for cell, with the wire and
# gates of the top side joined at its pins as they are made, while the
# partition's own GDS has its input nets cut at the edge.
check-antenna-strict:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	$(call checks_run,$(CHECKS_OUT)/antenna_strict.log, THREADS=$(CHECKS_THREADS) \
	  scripts/antenna_strict.sh $(call checks_top,$(CHECKS_GDS)) $(CHECKS_OUT)/antenna_strict moonsnail_trg); \
	$(call checks_verdict,check-antenna-strict)

# static IR drop of each level against its share
check-ir-shares:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	$(call checks_run,$(CHECKS_OUT)/ir_shares.log, \
	  python3 scripts/check_ir_shares.py $(call checks_part,$(CHECKS_IR_REPORT)) $(call checks_top,$(CHECKS_IR_REPORT))); \
	$(call checks_verdict,check-ir-shares)

# four-state reset simulation of the RTL and of the synthesized netlists
check-fourstate:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; runs=0; \
	$(call checks_run,$(CHECKS_OUT)/fourstate_rtl.log, scripts/fourstate_reset.sh rtl); \
	$(call checks_run,$(CHECKS_OUT)/fourstate_netlist.log, \
	  scripts/fourstate_reset.sh netlist $(call checks_top,$(CHECKS_SYNTH)) $(call checks_part,$(CHECKS_SYNTH))); \
	$(call checks_verdict,check-fourstate)

# scan shift through every chain of each level
check-scan-shift:
	@mkdir -p $(CHECKS_OUT)
	@$(checks_netlists)
	@failed=0; runs=0; \
	$(call checks_run,$(CHECKS_OUT)/scan_track_partition.log, THREADS=$(CHECKS_THREADS) \
	  scripts/scan_shift.sh track_partition $(call checks_part,$(CHECKS_NETLIST)) $(call checks_part,$(CHECKS_CHAINS))); \
	$(call checks_run,$(CHECKS_OUT)/scan_moonsnail_trg.log, THREADS=$(CHECKS_THREADS) \
	  scripts/scan_shift.sh moonsnail_trg $(call checks_top,$(CHECKS_NETLIST)) $(call checks_top,$(CHECKS_CHAINS)) \
	    $(call checks_part,$(CHECKS_NETLIST)) $(call checks_part,$(CHECKS_CHAINS))); \
	$(call checks_verdict,check-scan-shift)

# Each check on its bad inputs from tests/cases. A case passes when the
# check fails with its own verdict line, not when it cannot run.
CHECKS_CASES := $(CHECKS_OUT)/cases
checks_expect_fail = log=$(CHECKS_CASES)/$(1).log; status=0; runs=$$((runs + 1)); $(2) > $$log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed on a bad input"; failed=$$((failed + 1)); \
  elif grep -q 'could not run' $$log || ! tail -1 $$log | grep -q ': FAIL'; then \
    echo "FAIL $(1): the check stopped without a verdict"; tail -3 $$log; failed=$$((failed + 1)); \
  else echo "ok   $(1): $$(grep -m 1 '^FAIL' $$log | cut -c1-110)"; fi

check-bad:
	@mkdir -p $(CHECKS_CASES)
	@$(checks_netlists)
	@failed=0; runs=0; \
	$(call checks_expect_fail,flat_timing_fast_clocks, \
	  MODE=func CORNER=slow SDC=tests/cases/checks_flat_timing_fast_clocks.sdc \
	  TOP_NETLIST=$(call checks_top,$(CHECKS_NETLIST)) PARTITION_NETLIST=$(call checks_part,$(CHECKS_NETLIST)) \
	  PATHS=$(CHECKS_CASES)/flat_timing_paths.txt sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl); \
	$(call checks_expect_fail,flat_timing_scan_en_held, \
	  MODE=shift CORNER=fast SDC=tests/cases/checks_flat_timing_scan_en_held.sdc \
	  TOP_NETLIST=$(call checks_top,$(CHECKS_NETLIST)) PARTITION_NETLIST=$(call checks_part,$(CHECKS_NETLIST)) \
	  PATHS=$(CHECKS_CASES)/flat_timing_scan_en_paths.txt sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl); \
	LEVEL=moonsnail_trg THREADS=$(CHECKS_THREADS) DB=$(call checks_top,$(CHECKS_DB)) CASE_OUT=$(CHECKS_CASES)/clk_ro_late_east.odb \
	  openroad -exit -no_init tests/cases/checks_clk_ro_late_east.tcl > $(CHECKS_CASES)/clk_ro_late_east_edit.log 2>&1 || true; \
	$(call checks_expect_fail,clk_ro_late_east, \
	  LEVEL=moonsnail_trg CORNER=slow THREADS=$(CHECKS_THREADS) DB=$(CHECKS_CASES)/clk_ro_late_east.odb \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_clk_ro.tcl); \
	LEVEL=moonsnail_trg THREADS=$(CHECKS_THREADS) DB=$(call checks_top,$(CHECKS_DB)) CASE_OUT=$(CHECKS_CASES)/clock_spread_late_gate.odb \
	  openroad -exit -no_init tests/cases/checks_clock_spread_late_gate.tcl > $(CHECKS_CASES)/clock_spread_late_gate_edit.log 2>&1 || true; \
	$(call checks_expect_fail,clock_spread_late_gate, \
	  LEVEL=moonsnail_trg CORNER=slow THREADS=$(CHECKS_THREADS) DB=$(CHECKS_CASES)/clock_spread_late_gate.odb \
	  SPEF=$(call checks_top,$(CHECKS_SPEF),slow) openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_clock_spread.tcl); \
	LEVEL=track_partition OUT=$(CHECKS_CASES)/views_two_corners THREADS=$(CHECKS_THREADS) DB=$(call checks_part,$(CHECKS_DB)) \
	  SPEF=$(subst LEVEL,track_partition,$(CHECKS_SPEF)) CASE_OUT=$(CHECKS_CASES)/views_two_corners.lib \
	  openroad -exit -no_init tests/cases/checks_views_two_corners.tcl > $(CHECKS_CASES)/views_two_corners_edit.log 2>&1 || true; \
	$(call checks_expect_fail,views_two_corners, \
	  LEVEL=track_partition CORNER=fast THREADS=$(CHECKS_THREADS) DB=$(call checks_part,$(CHECKS_DB)) \
	  SPEF=$(call checks_part,$(CHECKS_SPEF),fast) VIEW=$(CHECKS_CASES)/views_two_corners.lib \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_views.tcl); \
	$(call checks_expect_fail,views_typ_as_fast, \
	  LEVEL=track_partition CORNER=fast THREADS=$(CHECKS_THREADS) DB=$(call checks_part,$(CHECKS_DB)) \
	  SPEF=$(call checks_part,$(CHECKS_SPEF),fast) VIEW=$(call checks_part,$(CHECKS_VIEW),typ) \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/check_views.tcl); \
	rm -f $(CHECKS_CASES)/handoff_sdc_swapped_reference.sdc; \
	HANDOFF=$(call checks_part,$(CHECKS_HANDOFF)) SDC=$(call checks_part,$(CHECKS_HANDOFF))/track_partition_func_slow.sdc \
	  CASE_OUT=$(CHECKS_CASES)/handoff_sdc_swapped_reference.sdc \
	  sta -no_splash -exit tests/cases/checks_handoff_sdc_swapped_reference.tcl > $(CHECKS_CASES)/handoff_sdc_swapped_reference_edit.log 2>&1 || true; \
	$(call checks_expect_fail,handoff_sdc_swapped_reference, \
	  LEVEL=track_partition MODE=func CORNER=slow HANDOFF=$(call checks_part,$(CHECKS_HANDOFF)) \
	  SDC=$(CHECKS_CASES)/handoff_sdc_swapped_reference.sdc REPORT=$(call checks_part,$(CHECKS_SIGNOFF_REPORT)) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_handoff_sdc.tcl); \
	LEVEL=moonsnail_trg CORNER=typ OUT=$(CHECKS_CASES)/views_block_model THREADS=$(CHECKS_THREADS) \
	  VIEW_DB=$(call checks_top,$(CHECKS_DB)) VIEW_SPEF=$(call checks_top,$(CHECKS_SPEF),typ) VIEW_DIR=$(CHECKS_CASES)/views_block_model \
	  openroad -exit -no_init flow/abstract.tcl > $(CHECKS_CASES)/views_block_model_edit.log 2>&1 || true; \
	$(call checks_expect_fail,views_block_model, \
	  $(call check_views_top,$(CHECKS_CASES)/views_block_model/moonsnail_trg_typ.lib,typ)); \
	$(call checks_expect_fail,supply_sources_moved_point, \
	  scripts/check_supply_sources.sh $(call checks_top,$(CHECKS_DB)) signoff/track_partition.sources.toml \
	    tests/cases/checks_supply_sources_moved_point.toml $(CHECKS_CASES)/supply_sources); \
	$(PYTHON_EXE) tests/cases/checks_tm2_close_straps.py $(PLATFORM)/sg13g2.map $(CHECKS_CASES)/tm2_close_straps.gds || true; \
	$(call checks_expect_fail,tm2_close_straps, \
	  $(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS_CASES)/tm2_close_straps.gds --map $(PLATFORM)/sg13g2.map); \
	$(call checks_expect_fail,antenna_strict_over_allowance, \
	  scripts/antenna_strict.sh --report tests/cases/checks_antenna_strict_over_allowance.lyrdb); \
	for case in over missing; do \
	  $(call checks_expect_fail,ir_shares_$$case, python3 scripts/check_ir_shares.py \
	    tests/cases/checks_ir_shares_$$case/track_partition.json tests/cases/checks_ir_shares_$$case/moonsnail_trg.json); \
	done; \
	$(call checks_expect_fail,fourstate_gated_valid, FOURSTATE_OUT=$(CHECKS_CASES)/fourstate \
	  scripts/fourstate_reset.sh rtl rtl/pass_through.sv=tests/cases/checks_fourstate_gated_valid.sv); \
	DB=$(call checks_part,$(CHECKS_DB)) CHAINS=$(call checks_part,$(CHECKS_CHAINS)) CASE_OUT=$(CHECKS_CASES)/scan_skip_flop.v \
	  openroad -exit -no_init tests/cases/checks_scan_skip_flop.tcl > $(CHECKS_CASES)/scan_skip_flop_edit.log 2>&1 || true; \
	$(call checks_expect_fail,scan_skip_flop, SCAN_OUT=$(CHECKS_CASES)/scan THREADS=$(CHECKS_THREADS) \
	  scripts/scan_shift.sh track_partition $(CHECKS_CASES)/scan_skip_flop.v $(call checks_part,$(CHECKS_CHAINS))); \
	DB=$(call checks_top,$(CHECKS_DB)) CHAINS=$(call checks_top,$(CHECKS_CHAINS)) CASE_OUT=$(CHECKS_CASES)/scan_wrong_clock.v \
	  openroad -exit -no_init tests/cases/checks_scan_wrong_clock.tcl > $(CHECKS_CASES)/scan_wrong_clock_edit.log 2>&1 || true; \
	$(call checks_expect_fail,scan_wrong_clock, SCAN_OUT=$(CHECKS_CASES)/scan THREADS=$(CHECKS_THREADS) \
	  scripts/scan_shift.sh moonsnail_trg $(CHECKS_CASES)/scan_wrong_clock.v $(call checks_top,$(CHECKS_CHAINS)) \
	    $(call checks_part,$(CHECKS_NETLIST)) $(call checks_part,$(CHECKS_CHAINS))); \
	$(call checks_verdict,check-bad)
