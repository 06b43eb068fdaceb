SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 7
RTL_LIST ?= flow/rtl.f
RTL := $(shell grep -v '^\#' $(RTL_LIST))
LEVELS := track_partition moonsnail_trg

# yosys-abc can hang with a long TMPDIR or without TERM
export TMPDIR := /tmp
export TERM ?= dumb
export PLATFORM := build/platform
export THREADS RTL_LIST
export PYTHON_EXE ?= python3

# a level's stages hold a lock, so that two makes in one checkout never
# write the same database at once
KIT := build/platform/.stamp/kit.done
LOCK = flock build/$*/.stamp/lock
OPENROAD = $(LOCK) env LEVEL=$* OUT=build/$* openroad -exit -no_init -threads $(THREADS)
OPENROAD_CORNERS = $(LOCK) env LEVEL=$* OUT=build/$* CORNERS="slow fast" openroad -exit -no_init -threads $(THREADS)
COMMON = flow/common.tcl flow/$*.tcl constraints/$*_func.sdc
# each stage's wall-clock time is appended to its level's log folder
TIMED = scripts/stage_time.sh build/$*/logs/stage_times.txt
# a level's own scripts at fixed points of each stage
hooks = $(wildcard flow/$(1)_$(2)_pre.tcl flow/$(1)_$(2)_post.tcl) \
  $(filter-out %_pre.tcl %_post.tcl,$(wildcard flow/$(1)_$(2)_*.tcl))

# a stage reruns when the content of its inputs changes, and its hash file is
# rewritten only then, so a fresh checkout with an old build/ redoes nothing
refresh = mkdir -p $(@D) && sha256sum $(1) | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all kit ci ci-function ci-flow track_partition-early moonsnail_trg-early track_partition-abstract \
  track_partition-views track_partition-views-place signoff FORCE
all: moonsnail_trg-eco

FORCE:

kit: $(KIT)

build/platform/.stamp/kit.hash: FORCE
	@$(call refresh,flow/kit.sh)

$(KIT): build/platform/.stamp/kit.hash
	flow/kit.sh build/platform
	touch $@

# stages
%-synth: build/%/1_synth.v ;
%-floorplan: build/%/2_floorplan.odb ;
%-pdn: build/%/3_pdn.odb ;
%-gpl: build/%/4_1_gpl.odb ;
%-place: build/%/4_place.odb ;
%-cts: build/%/5_cts.odb ;
%-grt: build/%/5_1_grt.odb ;
%-drt: build/%/5_2_route.odb ;
%-finish: build/%/6_final.odb ;
%-eco: build/%/.stamp/eco.done ;

build/%/.stamp/synth.hash: FORCE
	@$(call refresh,flow/synth.tcl flow/abc.script $(RTL_LIST) $(RTL))

build/%/.stamp/floorplan.hash: FORCE
	@$(call refresh,flow/floorplan.tcl flow/$*_floorplan.tcl flow/scan_swap.tcl $(call hooks,$*,floorplan) $(floorplan_inputs_$*) $(COMMON))

build/%/.stamp/pdn.hash: FORCE
	@$(call refresh,flow/pdn.tcl $(call hooks,$*,pdn) $(COMMON))

build/%/.stamp/gpl.hash: FORCE
	@$(call refresh,flow/place_global.tcl flow/scan_stitch.tcl $(call hooks,$*,gpl) $(COMMON))

build/%/.stamp/place.hash: FORCE
	@$(call refresh,flow/place_detail.tcl $(call hooks,$*,place) $(COMMON))

# the top's clk_ro trunk is built by scripts that its tree hook sources
cts_inputs_moonsnail_trg = $(wildcard flow/clock_ro*.tcl)

build/%/.stamp/cts.hash: FORCE
	@$(call refresh,flow/cts.tcl $(call hooks,$*,cts) $(cts_inputs_$*) $(COMMON))

build/%/.stamp/grt.hash: FORCE
	@$(call refresh,flow/route_global.tcl $(call hooks,$*,grt) $(COMMON))

build/%/.stamp/drt.hash: FORCE
	@$(call refresh,flow/route_detail.tcl $(call hooks,$*,drt) $(COMMON))

build/%/.stamp/finish.hash: FORCE
	@$(call refresh,flow/finish.tcl flow/gds.py $(call hooks,$*,finish) $(finish_inputs_$*) $(COMMON))

build/%/.stamp/eco.hash: FORCE
	@$(call refresh,flow/eco.tcl flow/eco_report.tcl flow/clock_fanout.tcl flow/macro_inputs.tcl flow/gds.py $(call hooks,$*,eco) $(eco_inputs_$*) $(COMMON))

build/%/1_synth.v: build/%/.stamp/synth.hash $(KIT)
	mkdir -p build/$*/logs
	$(TIMED) 1_synth $(LOCK) env LEVEL=$* OUT=build/$* BLACKBOXES="$(filter-out $*,$(LEVELS))" CLOCK_PERIOD_PS=7142 \
	  yosys -q -l build/$*/logs/1_synth.log -c flow/synth.tcl > /dev/null

build/%/2_floorplan.odb: build/%/1_synth.v build/%/.stamp/floorplan.hash
	$(TIMED) 2_floorplan $(OPENROAD) -log build/$*/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

build/%/3_pdn.odb: build/%/2_floorplan.odb build/%/.stamp/pdn.hash
	$(TIMED) 3_pdn $(OPENROAD) -log build/$*/logs/3_pdn.log flow/pdn.tcl > /dev/null

build/%/4_1_gpl.odb: build/%/3_pdn.odb build/%/.stamp/gpl.hash
	$(TIMED) 4_1_gpl $(OPENROAD) -log build/$*/logs/4_1_gpl.log flow/place_global.tcl > /dev/null

build/%/4_place.odb: build/%/4_1_gpl.odb build/%/.stamp/place.hash
	$(TIMED) 4_place $(OPENROAD) -log build/$*/logs/4_place.log flow/place_detail.tcl > /dev/null

build/%/5_cts.odb: build/%/4_place.odb build/%/.stamp/cts.hash
	$(TIMED) 5_cts $(OPENROAD_CORNERS) -log build/$*/logs/5_cts.log flow/cts.tcl > /dev/null

build/%/5_1_grt.odb: build/%/5_cts.odb build/%/.stamp/grt.hash
	$(TIMED) 5_1_grt $(OPENROAD_CORNERS) -log build/$*/logs/5_1_grt.log flow/route_global.tcl > /dev/null

# a stage that writes several files has one of them as its target and the
# others follow it, since make 4.4 remade a file of a pattern rule with
# several targets, for no reason it could name, after judging the first one
# up to date, and so ran the finish and the ECO again on a finished build
build/%/5_2_route.odb: build/%/5_1_grt.odb build/%/.stamp/drt.hash
	$(TIMED) 5_2_route $(OPENROAD) -log build/$*/logs/5_2_route.log flow/route_detail.tcl > /dev/null

build/%/5_2_route.def: build/%/5_2_route.odb ;

FINAL = 6_final.odb 6_final.def 6_final.v 6_final.gds $(addprefix spef/6_final_,slow.spef typ.spef fast.spef)

build/%/6_final.odb: build/%/5_2_route.odb build/%/.stamp/finish.hash
	$(TIMED) 6_finish $(OPENROAD) -log build/$*/logs/6_finish.log flow/finish.tcl > /dev/null

$(addprefix build/%/,$(filter-out 6_final.odb,$(FINAL))): build/%/6_final.odb ;

# the ECO rewrites the final files in place when it repairs anything, so its
# stamp stands for them from here on; each round mends what the one before
# changed and stops at once when nothing misses, and the result is then timed
# at each corner and mode in a session of its own, as sign-off times it
ECO_ROUNDS := 1 2 3 4 5
build/%/.stamp/eco.done: $(addprefix build/%/,$(FINAL)) build/%/.stamp/eco.hash
	rm -f build/$*/reports/eco_rounds.txt
	for round in $(ECO_ROUNDS); do \
	  $(TIMED) 6_eco_$$round $(LOCK) env LEVEL=$* OUT=build/$* CORNERS="slow fast" ECO_ROUND=$$round openroad -exit -no_init -threads $(THREADS) \
	    -log build/$*/logs/6_eco_$$round.log flow/eco.tcl > /dev/null; \
	done
	rm -f build/$*/reports/eco_corners.txt
	for mode in func shift; do for corner in slow typ fast; do \
	  $(TIMED) 6_eco_report_$${mode}_$$corner $(LOCK) env LEVEL=$* OUT=build/$* CORNER=$$corner MODE=$$mode openroad -exit -no_init -threads $(THREADS) \
	    -log build/$*/logs/6_eco_report_$${mode}_$$corner.log flow/eco_report.tcl > /dev/null; \
	done; done
	touch $@

# timing and layout views of each routed level, and of the placed partition
# for the top's early check
view_files = $(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib
VIEW_FILES := $(call view_files,track_partition)
VIEWS := $(addprefix build/track_partition/views/,$(VIEW_FILES))
VIEWS_PLACE := $(addprefix build/track_partition/views_place/,$(VIEW_FILES))
TOP_VIEWS := $(addprefix build/moonsnail_trg/views/,$(call view_files,moonsnail_trg))
.PHONY: moonsnail_trg-views views
track_partition-views: $(VIEWS)
track_partition-views-place: $(VIEWS_PLACE)
track_partition-abstract: track_partition-views
moonsnail_trg-views: $(TOP_VIEWS)

# the top's timing model is written from the flat design, so it takes in
# the partition's routed netlist and parasitics
abstract_inputs_moonsnail_trg = flow/abstract_flat.tcl flow/flat_design.tcl flow/stitch_spef.py \
  build/track_partition/6_final.v $(foreach corner,slow typ fast,build/track_partition/spef/6_final_$(corner).spef)
build/moonsnail_trg/.stamp/abstract.hash: build/track_partition/.stamp/eco.done

build/%/.stamp/abstract.hash: FORCE
	@$(call refresh,flow/abstract.tcl flow/common.tcl flow/$*.tcl constraints/$*_func.sdc $(abstract_inputs_$*))

# Each corner is written in a session of its own. A view replaces the old
# one only when it differs, so that its date tells when it last changed,
# and a stamp stands for the step.
replace_views = for name in $(call view_files,$(1)); do \
	  cmp -s $(2).new/$$name $(2)/$$name || mv $(2).new/$$name $(2)/; \
	done && \
	rm -rf $(2).new
write_views = rm -rf $(2).new && mkdir -p $(2) && \
	for corner in slow typ fast; do \
	  flock build/$(1)/.stamp/lock env CORNER=$$corner LEVEL=$(1) OUT=build/$(1) \
	    VIEW_DB=$(3) VIEW_DIR=$(2).new $(4) \
	    openroad -exit -no_init -threads $(THREADS) -log build/$(1)/logs/$(5)_$$corner.log \
	    flow/abstract.tcl > /dev/null; \
	done && \
	$(call replace_views,$(1),$(2))

build/%/.stamp/views.done: build/%/.stamp/eco.done build/%/.stamp/abstract.hash
	$(call write_views,$*,build/$*/views,build/$*/6_final.odb,VIEW_SPEF=build/$*/spef/6_final_$$corner.spef,6_views)
	touch $@

# the top's LEF from its routed database, and its timing model at each
# corner from the flat design
build/moonsnail_trg/.stamp/views.done: build/moonsnail_trg/.stamp/eco.done build/moonsnail_trg/.stamp/abstract.hash
	rm -rf build/moonsnail_trg/views.new
	mkdir -p build/moonsnail_trg/views build/moonsnail_trg/views.new
	flock build/moonsnail_trg/.stamp/lock openroad -exit -no_init -log build/moonsnail_trg/logs/6_views_lef.log \
	  <(printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' \
	    build/moonsnail_trg/6_final.odb build/moonsnail_trg/views.new/moonsnail_trg.lef) > /dev/null
	for corner in slow typ fast; do \
	  flock build/moonsnail_trg/.stamp/lock env CORNER=$$corner VIEW_DIR=build/moonsnail_trg/views.new \
	    TOP_NETLIST=build/moonsnail_trg/6_final.v TOP_SPEF=build/moonsnail_trg/spef/6_final_$$corner.spef \
	    PARTITION_NETLIST=build/track_partition/6_final.v PARTITION_SPEF=build/track_partition/spef/6_final_$$corner.spef \
	    sta -no_splash -threads $(THREADS) -exit flow/abstract_flat.tcl > build/moonsnail_trg/logs/6_views_$$corner.log; \
	done
	$(call replace_views,moonsnail_trg,build/moonsnail_trg/views)
	touch $@

build/track_partition/.stamp/views_place.done: build/track_partition/4_place.odb build/track_partition/.stamp/abstract.hash
	$(call write_views,track_partition,build/track_partition/views_place,build/track_partition/4_place.odb,,4_views)
	touch $@

$(VIEWS): build/track_partition/.stamp/views.done ;
$(TOP_VIEWS): build/moonsnail_trg/.stamp/views.done ;
$(VIEWS_PLACE): build/track_partition/.stamp/views_place.done ;

# the hand-off of each level: the routed database and its layout, netlist,
# parasitics and views at each corner, and the SDC of each mode and corner,
# with a manifest of checksums and of the run that made them
handoff_files = 6_final.odb:$(1).odb 6_final.def:$(1).def 6_final.gds:$(1).gds 6_final.v:$(1).v \
  views/$(1).lef:$(1).lef \
  $(foreach corner,slow typ fast,views/$(1)_$(corner).lib:$(1)_$(corner).lib spef/6_final_$(corner).spef:$(1)_$(corner).spef)
handoff_modes = func shift
handoff_corners = slow typ fast
views: $(foreach level,$(LEVELS),build/$(level)/handoff/manifest.txt)

# The SDCs are generated at each corner from the routed level, because the
# register pin that a port budget counts from is chosen by its clock arrival
# at that corner. The hand-off is redone when any file that it is made from
# changes in content, the level's loader and the partition's views for the
# generator included.
handoff_inputs = $(foreach pair,$(call handoff_files,$(1)),build/$(1)/$(firstword $(subst :, ,$(pair)))) \
  $(foreach mode,$(handoff_modes),constraints/$(1)_$(mode).sdc) scripts/handoff_sdc.tcl flow/common.tcl flow/$(1).tcl
handoff_inputs_moonsnail_trg = $(VIEWS)
build/moonsnail_trg/.stamp/handoff.hash: $(VIEWS)

build/%/.stamp/handoff.hash: build/%/.stamp/eco.done build/%/.stamp/views.done FORCE
	@$(call refresh,$(call handoff_inputs,$*) $(handoff_inputs_$*))

handoff_line = printf '%-64s  %12d  %-30s  %s\n' $$(sha256sum < build/$*/handoff/$(1) | cut -d' ' -f1) \
  $$(stat -c %s build/$*/handoff/$(1)) $(1) "$(2)"

build/%/handoff/manifest.txt: build/%/.stamp/handoff.hash
	rm -rf build/$*/handoff
	mkdir -p build/$*/handoff
	for pair in $(call handoff_files,$*); do \
	  cp build/$*/$${pair%%:*} build/$*/handoff/$${pair##*:}; \
	done
	for mode in $(handoff_modes); do for corner in $(handoff_corners); do \
	  $(LOCK) env LEVEL=$* OUT=build/$* MODE=$$mode CORNER=$$corner TARGET=build/$*/handoff/$*_$${mode}_$$corner.sdc \
	    openroad -exit -no_init -threads $(THREADS) -log build/$*/logs/handoff_sdc_$${mode}_$$corner.log \
	    scripts/handoff_sdc.tcl > /dev/null; \
	done; done
	commit=$$(git rev-parse HEAD) && \
	changed=$$(git status --porcelain -- Makefile flow constraints rtl scripts/handoff_sdc.tcl | cut -c4- | paste -sd ' ' -) && \
	{ echo "hand-off of $*"; \
	  echo "commit  $$commit$${changed:+, with local changes to $$changed}"; \
	  echo "build   $$(readlink -f build), final database of $$(date -u -r build/$*/6_final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  printf '%-64s  %12s  %-30s  %s\n' sha256 bytes file "made from"; \
	  for pair in $(call handoff_files,$*); do \
	    file=$${pair##*:}; \
	    $(call handoff_line,$$file,build/$*/$${pair%%:*}); \
	  done; \
	  for mode in $(handoff_modes); do for corner in $(handoff_corners); do \
	    file=$*_$${mode}_$$corner.sdc; \
	    $(call handoff_line,$$file,scripts/handoff_sdc.tcl from constraints/$*_$$mode.sdc); \
	  done; done; } > $@.new
	mv $@.new $@

# the top reads the routed partition's views, or the placed one's with
# PARTITION_VIEWS=views_place while the partition is not routed yet
PARTITION_VIEWS ?= views
export BLOCK_VIEWS := $(PARTITION_VIEWS)
floorplan_inputs_moonsnail_trg = $(addprefix build/track_partition/$(PARTITION_VIEWS)/,$(VIEW_FILES))

# the views are hashed with the top's floorplan inputs, so they are written first
build/moonsnail_trg/.stamp/floorplan.hash: $(floorplan_inputs_moonsnail_trg)

# The top's finish and ECO write the partition's GDS into the top's and
# read its views, so both hash them. The hashes wait for the partition's
# ECO, which keeps the order of a clean build, while a stamp or file that
# is only touched redoes nothing at the top.
finish_inputs_moonsnail_trg = $(floorplan_inputs_moonsnail_trg) build/track_partition/6_final.gds
eco_inputs_moonsnail_trg = $(finish_inputs_moonsnail_trg)
build/moonsnail_trg/.stamp/finish.hash build/moonsnail_trg/.stamp/eco.hash: build/track_partition/.stamp/eco.done \
  $(floorplan_inputs_moonsnail_trg)

# own checks of a placed database, constraints of both modes first
check_db = for mode in func shift; do \
	  LEVEL=$(1) OUT=build/$(1) DB=$(2) SDC=constraints/$(1)_$$mode.sdc \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_placed.tcl \
	    | tee build/$(1)/reports/check_placed_$$mode.txt | grep -E '^(ok|FAIL|check_placed| )'; \
	done; \
	LEVEL=$(1) DB=$(2) openroad -exit -no_init scripts/check_floorplan.tcl \
	  | tee build/$(1)/reports/check_floorplan.txt | grep -E '^(ok|FAIL|check_floorplan| )'

%-check: build/%/4_place.odb
	$(call check_db,$*,$<)

# the partition through global placement, held to its constraints and
# targets, then the checks themselves on bad inputs
CI_DB := build/track_partition/4_1_gpl.odb
ci-flow: kit $(CI_DB)
	$(call check_db,track_partition,$(CI_DB))
	scripts/check_withdrawn.sh build | tee build/track_partition/reports/check_withdrawn.txt
	scripts/test_checks.sh

# each level's constraints against its limits, the partition as placed in
# ci-flow and the top on its netlist with the partition's views
track_partition-early: $(CI_DB)
	signoff run signoff/track_partition.toml --early $(CI_DB) --out build/track_partition/signoff_early -j $(THREADS)

moonsnail_trg-early: $(VIEWS_PLACE) build/moonsnail_trg/1_synth.v
	signoff run signoff/moonsnail_trg.toml --early build/moonsnail_trg/1_synth.v --out build/moonsnail_trg/signoff_early \
	  -D partition_views=build/track_partition/views_place -j $(THREADS)

# the function of both levels on the RTL: design, bench, coverage and mutants
ci-function:
	signoff run signoff/moonsnail_trg.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/moonsnail_trg -j $(THREADS)
	signoff run signoff/track_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/track_partition -j $(THREADS)

ci: ci-function ci-flow track_partition-early moonsnail_trg-early

# own checks of what sign-off does not measure, on the final layouts
ifneq ($(CHECKS_STAGE),place)
CHECKS_SPEF ?= build/LEVEL/spef/6_final_CORNER.spef
endif
-include scripts/checks.mk
-include scripts/pictures.mk

# every level from its sources to the final layout, then sign-off, which
# records its figures in runs/signoff.csv, and the own checks; each step
# runs whatever failed before it, and the target fails at the end if any did;
# an own check that fails while signoff/pending lists it ends the target as
# open, as the sign-off command does with its own items. The partition's
# sign-off runs beside the top's flow, on a share of the threads.
SIGNOFF_SIDE_THREADS ?= 6
signoff:
	@failed=""; listed=""; \
	$(MAKE) track_partition-eco track_partition-views || failed="$$failed flow/track_partition"; \
	mkdir -p build/signoff; \
	scripts/stage_time.sh build/signoff/stage_times.txt signoff_track_partition signoff run signoff/track_partition.toml --record --out build/signoff/track_partition -j $(SIGNOFF_SIDE_THREADS) \
	  > build/signoff/track_partition.log 2>&1 & partition_signoff=$$!; \
	$(MAKE) moonsnail_trg-eco views || failed="$$failed flow"; \
	wait $$partition_signoff || failed="$$failed signoff/track_partition"; \
	cat build/signoff/track_partition.log; \
	scripts/stage_time.sh build/signoff/stage_times.txt signoff_moonsnail_trg signoff run signoff/moonsnail_trg.toml --record --out build/signoff/moonsnail_trg -j $(THREADS) || failed="$$failed signoff/moonsnail_trg"; \
	mkdir -p build/checks; \
	scripts/stage_time.sh build/signoff/stage_times.txt check_all $(MAKE) -k check-all > build/checks/check_all.log 2>&1 \
	  || failed="$$failed check-all"; \
	cat build/checks/check_all.log; \
	misses=$$(sed -n 's/.*\*\*\* \[[^]]*: \([^]]*\)\] Error.*/\1/p' build/checks/check_all.log); \
	if [ -n "$$misses" ] && [ "$${failed% check-all}" != "$$failed" ]; then \
	  failed="$${failed% check-all}"; \
	  for check in $$misses; do \
	    if [ "$$check" != check-all ] && grep -q "^$$check " signoff/pending; then listed="$$listed $$check"; \
	    elif [ "$$check" != check-all ]; then failed="$$failed $$check"; fi; \
	  done; \
	fi; \
	for level in $(LEVELS); do \
	  LEVEL=$$level DB=build/$$level/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > build/$$level/reports/check_floorplan_final.txt 2>&1 || failed="$$failed check_floorplan/$$level"; \
	  grep -E '^(ok|FAIL|check_floorplan)' build/$$level/reports/check_floorplan_final.txt || true; \
	done; \
	scripts/check_withdrawn.sh build || failed="$$failed check_withdrawn"; \
	scripts/stage_time.sh build/signoff/stage_times.txt pictures $(MAKE) pictures || failed="$$failed pictures"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL ($$failed )"; exit 1; fi; \
	if [ -n "$$listed" ]; then echo "signoff: OPEN (listed in signoff/pending:$$listed )"; exit 0; fi; \
	echo "signoff: PASS"
