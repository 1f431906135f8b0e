FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
SIGNOFF ?= signoff
OPENROAD ?= openroad
PYTHON_EXE ?= python3
export TMPDIR := /tmp

PLATFORM_COPY := build/platform/asap7
FLOW_WORK := build/flow
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/sf_slice/base
REPORTS := $(FLOW_WORK)/reports/asap7/sf_slice/base
LOGS := $(FLOW_WORK)/logs/asap7/sf_slice/base

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# The platform sets DONT_USE_CELLS outright, so the list is given here. DFFHQx4
# has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT alone. SLVT is for the clock tree and repair.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# Fill and decap of the two flavours in use. Rows that hold SLVT clock
# buffers take SLVT fill (DPL-0050 otherwise).
FILL := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
  DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)' \
  'FILL_CELLS=$(FILL)'

.PHONY: all platform check-memories synth floorplan place early check-floorplan floorplan-faults fast-reference-faults ci model xcheck mutant-equivalence \
        run-synth run-floorplan run-place synth-ways place-report image cts route final gds views signoff \
        run-cts run-route run-eco eco-round eco run-vt vt run-final clock-report scan-shift routed-image spare-image integration-tables model-derate-probe \
        views-check clean FORCE

all: place

# PLATFORM
# A stage runs again when the hash of its inputs differs from the one stored
# in its stamp, whatever the files' dates.
$(STAMPS)/platform.hash: FORCE
	@mkdir -p $(STAMPS)
	@find $(FLOW_HOME)/platforms/asap7 -type f -print0 | sort -z | xargs -0 sha256sum \
	  | sed 's|$(FLOW_HOME)||' > $(STAMPS)/platform.list
	@scripts/stage_hash.sh $@ scripts/platform_copy.sh $(STAMPS)/platform.list

$(STAMPS)/platform.done: $(STAMPS)/platform.hash FORCE
	@cmp -s $< $@ || { scripts/platform_copy.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY) && cp $< $@; }

platform: $(STAMPS)/platform.done

check-memories: platform
	scripts/check_memories.sh $(PLATFORM_COPY) $(FLOW_WORK)

# SYNTHESIS
$(STAMPS)/synth.hash: $(STAMPS)/platform.hash FORCE
	@scripts/stage_hash.sh $@ $< design.json $(RTL_FILES) $(SDC_FILES) flow/synth_keep.tcl \
	  flow/config.mk@DESIGN flow/config.mk@SYNTHESIS -- '$(SYNTH_DONT_USE)'

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/platform.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-synth && cp $< $@; }

run-synth:
	@mkdir -p $(LOGS) $(REPORTS)
	scripts/check_memories.sh $(PLATFORM_COPY) $(FLOW_WORK)
	$(ORFS) clean_synth
	$(ORFS) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' synth
	$(call check_constraints,1_synth,func)
	$(call check_constraints,1_synth,shift)
	SF_DB=$(RESULTS)/1_synth.odb $(OPENROAD) -no_init -exit scripts/cell_count.tcl \
	  > $(REPORTS)/synth_cells.txt
	@grep -E "^(cells|area_um2) " $(REPORTS)/synth_cells.txt

synth: $(STAMPS)/synth.done

# WAYS SWEEP
# Trial synthesis at each even WAYS, from a copy of the package under build/.
# The RTL is not touched.
WAYS_LIST ?= 10 12 14
WAYS_WORK := $(FLOW_WORK)/ways

synth-ways: $(foreach ways,$(WAYS_LIST),$(WAYS_WORK)/$(ways)/cells.txt)
	@for ways in $(WAYS_LIST); do \
	  printf 'WAYS %s: ' $$ways; grep -E "^(cells|area_um2) " $(WAYS_WORK)/$$ways/cells.txt | tr '\n' ' '; echo; \
	done

$(WAYS_WORK)/%/cells.txt: $(STAMPS)/platform.done
	@mkdir -p $(WAYS_WORK)/$*
	sed -E 's/(parameter int WAYS = )[0-9]+;/\1$*;/' rtl/sf_pkg.sv > $(WAYS_WORK)/$*/sf_pkg.sv
	$(ORFS) WORK_HOME=$(abspath $(WAYS_WORK)/$*) \
	  VERILOG_FILES="$(abspath $(WAYS_WORK)/$*/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(RTL_FILES)))" synth
	SF_DB=$(WAYS_WORK)/$*/results/asap7/sf_slice/base/1_synth.odb $(OPENROAD) -no_init -exit \
	  scripts/cell_count.tcl > $@

# check_constraints STAGE MODE; shift-mode endpoints are left to sign-off (see the script)
define check_constraints
SF_DB=$(RESULTS)/$(1).odb SF_SDC=constraints/sf_slice_$(2).sdc SF_ENDPOINTS=$(if $(filter shift,$(2)),0,1) $(OPENROAD) -no_init -exit scripts/check_constraints.tcl > $(LOGS)/$(1)_check_$(2).log 2>&1 || { tail -30 $(LOGS)/$(1)_check_$(2).log; exit 1; }; tail -1 $(LOGS)/$(1)_check_$(2).log
endef

# FLOORPLAN
FLOORPLAN_HOOKS := flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl \
  scripts/check_macros.tcl scripts/check_supply.tcl

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	@scripts/stage_hash.sh $@ $< $(FLOORPLAN_HOOKS) flow/config.mk@FLOORPLAN flow/config.mk@ROUTING

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-floorplan && cp $< $@; }

run-floorplan:
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
PLACE_HOOKS := flow/pin_place.tcl flow/global_place_finish.tcl flow/scan_stitch.tcl flow/port_buffers.tcl \
  flow/spare_cells.tcl flow/place_supply.tcl scripts/check_supply.tcl

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	@scripts/stage_hash.sh $@ $< $(PLACE_HOOKS) flow/config.mk@PLACEMENT

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-place && cp $< $@; }

run-place:
	$(ORFS) clean_place
	$(ORFS) do-place
	$(call check_constraints,3_place,func)
	$(call check_constraints,3_place,shift)

place: $(STAMPS)/place.done

place-report: place
	SF_DB=$(RESULTS)/3_place.odb $(OPENROAD) -no_init -exit scripts/placed_timing.tcl \
	  > $(REPORTS)/placed_timing.txt 2>&1 || { tail -30 $(REPORTS)/placed_timing.txt; exit 1; }
	@grep -E "^(wns|tns|worst_hold|failing)" $(REPORTS)/placed_timing.txt

image: place
	SF_DB=$(RESULTS)/3_place.odb SF_BOXES=$(REPORTS)/placed_boxes.txt \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(LOGS)/3_image.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(REPORTS)/placed_boxes.txt runs/sf_slice_placed.png

# CHECKS
early: place
	$(SIGNOFF) run signoff/sf_slice.toml --early $(RESULTS)/3_place.odb -j $(NUM_CORES)

FLOORPLAN_DB ?= $(RESULTS)/3_place.odb
check-floorplan: place
	SF_DB=$(FLOORPLAN_DB) SF_CONFIG=flow/config.mk SF_SYNTH=$(REPORTS)/synth_cells.txt \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a bad outline.
floorplan-faults: place
	sh scripts/check_floorplan_faults.sh $(RESULTS)/3_place.odb $(REPORTS)/synth_cells.txt $(FLOW_WORK)/floorplan_faults

# The ECO's fast-corner reference of the input budgets must stop on
# constraints that it cannot read.
fast-reference-faults: place
	sh scripts/check_fast_reference_faults.sh $(RESULTS)/3_place.odb $(FLOW_WORK)/fast_reference_faults

ci:
	$(SIGNOFF) run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/sf_slice.ci
	$(MAKE) xcheck
	$(MAKE) mutant-equivalence
	$(MAKE) check-memories
	$(MAKE) place
	$(MAKE) check-memories
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) floorplan-faults
	$(MAKE) fast-reference-faults

model:
	$(MAKE) -C model

xcheck:
	sh checks/xcheck.sh

# The one mutant that the bench cannot kill is proved equal to the RTL.
mutant-equivalence:
	sh checks/mutant_equivalence.sh

# CLOCK TREE
CTS_HOOKS := flow/clock_prepare.tcl flow/clock_finish.tcl $(SDC_FILES)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	@scripts/stage_hash.sh $@ $< $(CTS_HOOKS) 'flow/config.mk@CLOCK TREE'

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-cts && cp $< $@; }

run-cts:
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(RESULTS)/4_cts.odb

cts: $(STAMPS)/cts.done

CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_OUT ?= $(REPORTS)/clock_$(basename $(notdir $(CLOCK_DB))).txt
clock-report:
	@mkdir -p $(dir $(CLOCK_OUT))
	SF_DB=$(CLOCK_DB) $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(CLOCK_OUT) 2>&1 \
	  || { tail -30 $(CLOCK_OUT); exit 1; }
	@grep "^clock_report:" $(CLOCK_OUT)

# ROUTING
ROUTE_HOOKS := flow/route_prepare.tcl

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	@scripts/stage_hash.sh $@ $< $(ROUTE_HOOKS) 'flow/config.mk@GLOBAL ROUTE' 'flow/config.mk@DETAILED ROUTE'

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-route && cp $< $@; }

run-route:
	$(ORFS) clean_route
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb

route: $(STAMPS)/route.done

# ECO
# Slew and hold misses left on the routed database are mended in place. The
# stage starts again from the detailed router's database each time. The
# routed database is extracted in a session of its own, because extraction
# rewrites the wires in memory. Normally only the nets that the edits touch,
# and the nets with a non-default rule, are routed again. If that routing
# fails, every signal net is routed again, and eco_route.txt says which was
# done and why. The stage runs in hold rounds: each round after the first
# starts from the database and SPEF that the round before routed, as long as
# the flow's own timing of that routing still has a pin over the slew limit
# or hold under ECO_HOLD_AIM ps at the fast corner.
$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	@scripts/stage_hash.sh $@ $< flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/fast_reference.tcl Makefile@ECO

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-eco && cp $< $@; }

# An incremental try stops at detailed-route iteration ECO_ITERATIONS, and
# the full route runs to DETAILED_ROUTE_END_ITERATION. Iterations 0 and 1
# take most of the time. The stubborn-tiles iteration (6) is the one that
# cleared the last markers of the full routes, so the bound lies just past it.
ECO_ITERATIONS ?= 8

# Hold rounds, and the flow's hold (ps) that ends them. The aim equals the
# hold trigger in flow/eco.tcl. A later round gets ECO_LATER_TRIES
# incremental tries and no full route: if they fail, the database that the
# round before routed is kept.
ECO_HOLD_ROUNDS ?= 2
ECO_HOLD_AIM ?= 12
ECO_LATER_TRIES ?= 3

# eco_pass MODE SUFFIX: the edits, then the routing unless there was nothing
# to mend
ECO_PINS := $(abspath $(RESULTS))/5_eco_reroute_pins.txt
ECO_NETS := $(abspath $(RESULTS))/5_eco_reroute_nets.txt
ECO_ENV = SF_ECO_ROUTE=$(1) SF_ECO_END_ITERATION=$(ECO_ITERATIONS) SF_ECO_REROUTE_PINS=$(ECO_PINS) \
  SF_ECO_REROUTE_NETS=$(ECO_NETS) SF_ECO_ROUND=$(ECO_ROUND) SF_ECO_INPUT=$(ECO_INPUT) \
  SF_ECO_SPEF=$(abspath $(RESULTS))/$(ECO_SPEF)
define eco_pass
$(ECO_ENV) $(ORFS) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco$(2) run && \
  { grep -q "FLW-0982" $(LOGS)/5_4_eco$(2).log \
    || $(ECO_ENV) $(ORFS) RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco_route$(2) run; }
endef

# eco_facts SUFFIX: wires kept and routed again, and the detailed routing's
# time and violations by iteration, from the logs of one pass
define eco_facts
sed -n 's/^\[INFO FLW-098[37]\] eco: /eco_route: /p' $(LOGS)/5_4_eco$(1).log; \
sed -n 's/^\[INFO FLW-0979\] eco: /eco_route: /p' $(LOGS)/5_4_eco_route$(1).log; \
printf 'eco_route: violations by iteration:%s\n' \
  "$$(awk '/DRT-0195\] Start/ { started = 1 } started && /Completing 100% with/ { printf " %s", $$4; started = 0 }' $(LOGS)/5_4_eco_route$(1).log)"
endef

# The incremental routing of a round gets ECO_ROUNDS tries. After each
# DRT-1231 (a kept pin without an access point) the pin that the router
# names is added to $(ECO_PINS), and its net is routed again in the next try.
# A try that ends with violations adds the nets named in its markers to
# $(ECO_NETS), so that the next try routes both sides of each short again,
# since the router does not move a kept wire. A try that names nothing new,
# more than ECO_MARKER_NETS nets, or fails in another way ends the tries.
ECO_ROUNDS ?= 5
ECO_MARKER_NETS ?= 100
ECO_REPORT := $(REPORTS)/eco_route.txt
ECO_ROUND ?= 1
ECO_FALLBACK ?= 1
ECO_INPUT ?= 5_route_drt.odb
ECO_SPEF ?= 5_eco_before.spef
run-eco:
	rm -f $(ECO_REPORT) $(ECO_REPORT).* $(LOGS)/5_4_eco*.log $(RESULTS)/5_eco_round*.odb $(RESULTS)/5_eco_round*.spef
	$(ORFS) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract run
	@grep -q "FLW-0980" $(LOGS)/5_4_eco_extract.log || { echo "eco: the extraction did not finish"; exit 1; }
	@input=5_route_drt.odb; spef=5_eco_before.spef; hold_round=1; \
	while :; do \
	  if [ $$hold_round -eq 1 ]; then \
	    $(MAKE) --no-print-directory eco-round ECO_ROUND=1 ECO_INPUT=$$input ECO_SPEF=$$spef || exit 1; \
	  elif ! $(MAKE) --no-print-directory eco-round ECO_ROUND=$$hold_round ECO_INPUT=$$input ECO_SPEF=$$spef \
	      ECO_ROUNDS=$(ECO_LATER_TRIES) ECO_FALLBACK=0; then \
	    cat $(ECO_REPORT).r$$hold_round >> $(ECO_REPORT) 2>/dev/null; \
	    cp $(RESULTS)/$$input $(RESULTS)/5_route.odb; cp $(RESULTS)/$$spef $(RESULTS)/5_eco.spef; \
	    echo "eco_route: round $$hold_round: the incremental routing failed, so the database that round $$((hold_round - 1)) routed is kept and the rounds end" | tee -a $(ECO_REPORT); \
	    break; \
	  fi; \
	  cat $(ECO_REPORT).r$$hold_round >> $(ECO_REPORT); \
	  after=$$(sed -n 's/^\[INFO FLW-0981\] eco after: \([0-9]*\) pins over the slew limit, worst hold \([-0-9.]*\) ps.*/\1 \2/p' \
	    $(LOGS)/5_4_eco_route_r$${hold_round}_*.log 2>/dev/null | tail -1); \
	  if [ -z "$$after" ]; then \
	    echo "eco_route: round $$hold_round: nothing was to mend, the rounds end" | tee -a $(ECO_REPORT); break; \
	  fi; \
	  set -- $$after; \
	  if [ "$$1" -eq 0 ] && awk -v hold="$$2" -v aim=$(ECO_HOLD_AIM) 'BEGIN { exit !(hold >= aim) }'; then \
	    echo "eco_route: round $$hold_round: routed with $$1 pins over the slew limit and worst hold $$2 ps, at or above $(ECO_HOLD_AIM) ps, the rounds end" | tee -a $(ECO_REPORT); break; \
	  fi; \
	  if [ $$hold_round -ge $(ECO_HOLD_ROUNDS) ]; then \
	    echo "eco_route: round $$hold_round: routed with $$1 pins over the slew limit and worst hold $$2 ps, under $(ECO_HOLD_AIM) ps after the last of $(ECO_HOLD_ROUNDS) rounds" | tee -a $(ECO_REPORT); break; \
	  fi; \
	  echo "eco_route: round $$hold_round: routed with $$1 pins over the slew limit and worst hold $$2 ps, another round follows" | tee -a $(ECO_REPORT); \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_eco_round$$hold_round.odb; \
	  cp $(RESULTS)/5_eco.spef $(RESULTS)/5_eco_round$$hold_round.spef; \
	  input=5_eco_round$$hold_round.odb; spef=5_eco_round$$hold_round.spef; \
	  hold_round=$$((hold_round + 1)); \
	done
	@cat $(ECO_REPORT)
	@grep -hE "FLW-09(7[79]|8[0-57-9]|9[0-9])" $(LOGS)/5_4_eco*.log
	@grep -qhE "FLW-0982|eco after" $(LOGS)/5_4_eco*.log || { echo "eco: the stage did not finish"; exit 1; }
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_eco.odb

# One hold round of the ECO, from ECO_INPUT and ECO_SPEF in the results
# folder. Its record goes to $(ECO_REPORT).rROUND.
ROUND_REPORT = $(ECO_REPORT).r$(ECO_ROUND)
eco-round:
	rm -f $(ROUND_REPORT) $(ROUND_REPORT).tries $(ECO_PINS) $(ECO_NETS)
	touch $(ECO_PINS) $(ECO_NETS) $(ROUND_REPORT).tries
	@used=""; reason=""; round=1; \
	while [ $$round -le $(ECO_ROUNDS) ]; do \
	  if $(call eco_pass,incremental,_r$(ECO_ROUND)_try$$round); then used=_r$(ECO_ROUND)_try$$round; break; fi; \
	  reason=$$(cat $(LOGS)/5_4_eco_r$(ECO_ROUND)_try$$round.log $(LOGS)/5_4_eco_route_r$(ECO_ROUND)_try$$round.log 2>/dev/null | grep -E "^\[ERROR" | head -1); \
	  [ -n "$$reason" ] || reason="no error in the logs, the tool was stopped (out of memory?)"; \
	  echo "eco_route: round $(ECO_ROUND): try $$round failed: $$reason" | tee -a $(ROUND_REPORT).tries; \
	  pin=$$(printf '%s\n' "$$reason" | sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p'); \
	  if [ -n "$$pin" ]; then \
	    if grep -qxF -- "$$pin" $(ECO_PINS); then break; fi; \
	    printf '%s\n' "$$pin" >> $(ECO_PINS); \
	  elif printf '%s\n' "$$reason" | grep -q "FLW-0991"; then \
	    nets=$$(sed -n 's/^[[:space:]]*srcs: //p' $(REPORTS)/5_eco_drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' \
	      | sort -u | grep -vxF -f $(ECO_NETS) || true); \
	    count=$$(printf '%s' "$$nets" | grep -c . || true); \
	    if [ "$$count" -eq 0 ] || [ "$$count" -gt $(ECO_MARKER_NETS) ]; then break; fi; \
	    printf '%s\n' "$$nets" >> $(ECO_NETS); \
	    echo "eco_route: round $(ECO_ROUND): try $$round left markers on $$count nets not yet routed again" | tee -a $(ROUND_REPORT).tries; \
	  else \
	    break; \
	  fi; \
	  round=$$((round + 1)); \
	done; \
	if [ -n "$$used" ] && grep -q "FLW-0982" $(LOGS)/5_4_eco$$used.log; then \
	  echo "eco_route: round $(ECO_ROUND): none, because nothing was to mend" > $(ROUND_REPORT); \
	elif [ -n "$$used" ]; then \
	  if [ $$round = 1 ]; then why="the first try routed clean"; \
	  else why="after $$((round - 1)) failed tries, with the nets of the pins named by DRT-1231 and of the markers routed again"; fi; \
	  echo "eco_route: round $(ECO_ROUND): incremental, try $$round, $$why" > $(ROUND_REPORT); \
	elif [ "$(ECO_FALLBACK)" != 1 ]; then \
	  cat $(ROUND_REPORT).tries >> $(ROUND_REPORT); \
	  echo "eco_route: round $(ECO_ROUND): the incremental routing failed after $$((round - 1)) tries, and this round has no full route: $$reason" | tee -a $(ROUND_REPORT); \
	  exit 1; \
	else \
	  tries=$$(wc -l < $(ROUND_REPORT).tries); \
	  echo "eco_route: round $(ECO_ROUND): full, because the incremental routing failed after $$tries tries: $$reason" | tee $(ROUND_REPORT); \
	  if ! { $(call eco_pass,full,_r$(ECO_ROUND)_full); }; then \
	    cat $(ROUND_REPORT).tries >> $(ROUND_REPORT); echo "eco_route: round $(ECO_ROUND): the full routing failed too" | tee -a $(ROUND_REPORT); exit 1; \
	  fi; \
	  used=_r$(ECO_ROUND)_full; \
	fi; \
	cat $(ROUND_REPORT).tries >> $(ROUND_REPORT); \
	sed 's/^/eco_route: round $(ECO_ROUND): pin routed again: /' $(ECO_PINS) >> $(ROUND_REPORT); \
	sed 's/^/eco_route: round $(ECO_ROUND): net of a marker routed again: /' $(ECO_NETS) >> $(ROUND_REPORT); \
	grep -h "FLW-0977" $(LOGS)/5_4_eco$$used.log | sed 's/^\[INFO FLW-0977\] /eco_route: /' >> $(ROUND_REPORT); \
	if ! grep -q "FLW-0982" $(LOGS)/5_4_eco$$used.log; then { $(call eco_facts,$$used); } | sed 's/^eco_route: /eco_route: round $(ECO_ROUND): /' >> $(ROUND_REPORT); fi
	@rm -f $(ROUND_REPORT).tries

eco: $(STAMPS)/eco.done

# THRESHOLD-VOLTAGE SWAP
# Near-critical setup paths move to SLVT cells of the same outline on the
# ECO's database, without new routing. The stage starts again from the ECO's
# database each time.
$(STAMPS)/vt.hash: $(STAMPS)/eco.hash FORCE
	@scripts/stage_hash.sh $@ $< flow/eco_vt.tcl

$(STAMPS)/vt.done: $(STAMPS)/vt.hash $(STAMPS)/eco.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-vt && cp $< $@; }

run-vt:
	$(ORFS) RUN_SCRIPT=$(abspath flow/eco_vt.tcl) RUN_LOG_NAME_STEM=5_5_eco_vt run
	@grep -E "FLW-099[123]" $(LOGS)/5_5_eco_vt.log
	@grep -q "eco vt after" $(LOGS)/5_5_eco_vt.log || { echo "vt: the stage did not finish"; exit 1; }

vt: $(STAMPS)/vt.done

# FINISH AND GDS
FINAL_HOOKS := flow/final_layers.tcl

$(STAMPS)/final.hash: $(STAMPS)/vt.hash FORCE
	@scripts/stage_hash.sh $@ $< $(FINAL_HOOKS) flow/config.mk@FINISH

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/vt.done FORCE
	@cmp -s $< $@ || { $(MAKE) --no-print-directory run-final && cp $< $@; }

run-final:
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	@test -s $(RESULTS)/6_final.gds

final gds: $(STAMPS)/final.done

# SIGN-OFF
# Every check runs whatever the others give, and the target fails at the end
# if any of them failed.
scan-shift: final
	SCAN_NETLIST=$(RESULTS)/6_final.v SCAN_CHAINS=$(REPORTS)/scan_chains.txt sh scripts/scan_shift.sh

routed-image: final
	$(PYTHON_EXE) scripts/routed_image.py $(RESULTS)/6_final.gds runs/sf_slice_routed.png \
	  $(PLATFORM_COPY)/lef/fakeram_256x64.lef

# The spare groups over the final placement
spare-image: final
	SF_DB=$(RESULTS)/6_final.odb SF_BOXES=$(REPORTS)/final_boxes.txt \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(LOGS)/6_spare_image.log 2>&1
	$(PYTHON_EXE) scripts/spare_image.py $(REPORTS)/final_boxes.txt $(REPORTS)/spare_cells.txt runs/sf_slice_spares.png

SIGNOFF_ARGS ?=

signoff: final
	@status=0; \
	$(SIGNOFF) run signoff/sf_slice.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory mutant-equivalence || status=1; \
	$(MAKE) --no-print-directory routed-image || status=1; \
	$(MAKE) --no-print-directory spare-image || status=1; \
	exit $$status

# VIEWS
# A timing model is written for each mode and corner, each in a session of its
# own, because with both corners loaded the fast model gets the slow
# clock-to-output. The LEF comes with the first. Each session also times the
# block's ports and moves the model's arcs to that timing; the check compares
# the models with those figures, and the abstract's pin order with the
# interface list. Every check runs, and the target fails at the end if any
# of them failed.
VIEWS := $(FLOW_WORK)/views
VIEWS_WORK := $(FLOW_WORK)/views_work

VIEW_RESULTS = $(RESULTS)

views: final
	rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS)/constraints $(LOGS)
	lef=$(VIEWS)/sf_slice.lef; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    model=$${mode}_$$corner; \
	    SF_DB=$(VIEW_RESULTS)/6_final.odb SF_SPEF=$(VIEW_RESULTS)/6_final.spef SF_MODE=$$mode SF_CORNER=$$corner \
	      SF_LIB=$(VIEWS)/sf_slice_$$model.lib SF_LEF=$$lef SF_WORK=$(VIEWS_WORK)/$$model \
	      $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/views.tcl > $(LOGS)/views_$$model.log 2>&1 \
	      || { tail -30 $(LOGS)/views_$$model.log; exit 1; }; \
	    grep -h "^views: " $(LOGS)/views_$$model.log | grep -v ": read_liberty "; \
	    lef=; \
	  done; \
	done
	for mode in func shift; do \
	  SF_DB=$(VIEW_RESULTS)/6_final.odb SF_SPEF=$(VIEW_RESULTS)/6_final.spef SF_MODE=$$mode \
	    SF_SDC_OUT=$(VIEWS)/sf_slice_$$mode.sdc \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/views_sdc.tcl > $(LOGS)/views_sdc_$$mode.log 2>&1 \
	    || { tail -30 $(LOGS)/views_sdc_$$mode.log; exit 1; }; \
	  grep -h "^views_sdc: " $(LOGS)/views_sdc_$$mode.log; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/sf_slice.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/sf_slice.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/sf_slice.spef
	cp constraints/sf_slice_func.sdc constraints/sf_slice_shift.sdc constraints/sf_slice_environment.sdc \
	  constraints/sf_slice_async.sdc $(VIEWS)/constraints/
	$(MAKE) --no-print-directory views-check

# The check alone, on any folder of views: make views-check CHECKED_VIEWS=...
CHECKED_VIEWS ?= $(VIEWS)
views-check:
	@mkdir -p $(LOGS)
	@status=0; \
	SF_VIEWS=$(CHECKED_VIEWS) SF_BLOCK_TIMING=$(VIEWS_WORK) \
	  $(OPENROAD) -no_init -exit scripts/views_check.tcl > $(LOGS)/views_check.log 2>&1 || status=1; \
	grep -h "^views_check: " $(LOGS)/views_check.log; \
	grep -q "^views_check: " $(LOGS)/views_check.log || { tail -20 $(LOGS)/views_check.log; status=1; }; \
	$(PYTHON_EXE) scripts/pin_table.py --check-order $(CHECKED_VIEWS)/sf_slice.lef || status=1; \
	exit $$status

# PROBE
# Whether write_timing_model carries the constraints' timing derates: the
# func model written with and without them, compared. Then the model's setup
# (slow) and hold (fast) of four ports against the block's own timing, as each
# sign-off condition is added.
model-derate-probe: final
	@rm -rf $(FLOW_WORK)/model_derate_probe && mkdir -p $(LOGS)
	@for corner in slow fast; do \
	  mkdir -p $(FLOW_WORK)/model_derate_probe/$$corner; \
	  SF_DB=$(RESULTS)/6_final.odb SF_SPEF=$(RESULTS)/6_final.spef SF_CORNER=$$corner \
	    SF_WORK=$(FLOW_WORK)/model_derate_probe/$$corner \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/model_derate_probe.tcl \
	    > $(LOGS)/model_derate_probe_$$corner.log 2>&1 \
	    || { tail -30 $(LOGS)/model_derate_probe_$$corner.log; exit 1; }; \
	  grep "^model_derate_probe:" $(LOGS)/model_derate_probe_$$corner.log; \
	done

# INTEGRATION TABLES
# The pin and input-depth tables of the integration notes, written from the
# views of the signed-off database and the block timing of make views.
# TABLE_RUN names that run in the tables.
TABLE_RUN ?= make views in $(notdir $(CURDIR))
PINS_TABLE ?= doc/pins.rst
DEPTH_TABLE ?= doc/input_depth.rst
integration-tables:
	$(PYTHON_EXE) scripts/pin_table.py $(VIEWS)/sf_slice.lef $(PINS_TABLE) --run "$(TABLE_RUN)" \
	  --slow $(VIEWS)/sf_slice_func_slow.lib --fast $(VIEWS)/sf_slice_func_fast.lib
	SF_DB=$(VIEW_RESULTS)/6_final.odb SF_SPEF=$(VIEW_RESULTS)/6_final.spef SF_SDC=$(VIEWS)/sf_slice_func.sdc \
	  SF_SLOW_LIB=$(VIEWS)/sf_slice_func_slow.lib SF_FAST_LIB=$(VIEWS)/sf_slice_func_fast.lib \
	  SF_FAST_TIMING=$(VIEWS_WORK)/func_fast/block_timing.txt \
	  SF_TABLE=$(DEPTH_TABLE) SF_RUN="$(TABLE_RUN), at SS" \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/input_depth.tcl

clean:
	rm -rf $(FLOW_WORK) $(PLATFORM_COPY)
