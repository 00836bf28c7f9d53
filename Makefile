export FLOW_HOME ?= /opt/orfs/flow

B := build/scc
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/scc_func.sdc constraints/scc_shift.sdc constraints/scc_capture.sdc
SETTINGS := flow/settings.tcl tools/layout.tcl $(SDC)
MACROS := fakeram7_64x256 fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram_256x128

include tools/tools.mk

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
SIGNOFF = signoff run signoff/scc.toml

.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place cts global_route route eco final equiv equiv-bad early check check-outline check-bad picture \
  check-route views views-update views-check views-check-bad ir-bumps hold-classes hold-classes-record hold-classes-bad \
  clock-check clock-check-bad listed-miss-bad bus-plan bus-plan-bad bus-plan-check bus-plan-check-bad bus-regions bus-regions-check \
  bus-regions-check-bad station-regions station-regions-bad route-hold-trace signoff xcheck latency latency-bad scan-sim scan-sim-bad ci clean FORCE \
  eco-source eco-synth eco-compare eco-start eco-change eco-route eco-repair eco-final eco-equiv \
  eco-frozen eco-frozen-check eco-frozen-check-bad eco-check-route eco-check-outline eco-scan-sim eco-clock-check \
  eco-bus-plan-check eco-xcheck eco-views eco-views-update eco-views-check eco-views-check-bad wire-classes wire-classes-bad ci-function ci-flow eco-compare-bad eco-bench-long

all: place

# a stage runs again only when the content of its inputs changes: each keeps a hash of them,
# rewritten only when it differs
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(B)/synth/scc.v

$(B)/synth/inputs.sha: $(RTL) tools/synth.tcl tools/tools.mk constraints/scc_func.sdc FORCE
	$(stamp)

$(B)/synth/scc.v: $(B)/synth/inputs.sha
	@date +%s > $(B)/synth/start
	$(SYNTHESIS) $(B)/synth constraints/scc_func.sdc $(RTL) > $(B)/synth/synth.log 2>&1 || (tail -20 $(B)/synth/synth.log; false)
	@grep -E "^(cells|registers|area) " $(B)/synth/synth_results.txt
	@echo "synth: $$(( $$(date +%s) - $$(cat $(B)/synth/start) )) s"

# release 1.2: the patches in eco/ applied to a copy of the design, bench, model and cases, whose design.json then
# names the copy
E := build/scc_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases design.json
ECO_RTL = $(sort $(wildcard $(E)/src/rtl/*.v))

eco-source: $(E)/src/design.json

$(E)/src/inputs.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) FORCE
	$(stamp)

$(E)/src/design.json: $(E)/src/inputs.sha
	@rm -rf $(E)/src/rtl $(E)/src/tb $(E)/src/model $(E)/src/tests && mkdir -p $(E)/src/tests
	cp -r rtl tb model design.json $(E)/src/ && cp -r tests/cases $(E)/src/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(E)/src < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  root = sys.argv[1] + "/"; design = json.load(open(root + "design.json")); bench = design["bench"]; \
	  design["files"] = [root + name for name in design["files"]]; design["model"] = root + design["model"]; \
	  bench["files"] = [root + name for name in bench["files"]]; bench["inc"] = [root + name for name in bench["inc"]]; \
	  bench["data"] = [root + name for name in bench["data"]]; \
	  json.dump(design, open(root + "design.json", "w"), indent=2)' $(E)/src

# release 1.2: synthesis of the patched copy with release 1.1's script, its registers against release 1.1's
# netlist, and the ECO stages on release 1.1's routed database, each from the checkpoint before it
ECO_SYNTHESIS = $(subst $(B)/synth,$(E)/synth,$(SYNTHESIS))
ECO_ALLOWED := u_output. u_regs. u_ring.
ECO_SETTINGS := flow/eco_settings.tcl $(SETTINGS)

eco-synth: $(E)/synth/scc.v
eco-compare: $(E)/compare/patch.txt
eco-start: $(E)/start/scc.odb
eco-change: $(E)/change/scc.odb
eco-route: $(E)/route/scc.odb

$(E)/synth/inputs.sha: $(E)/src/design.json tools/synth.tcl tools/tools.mk constraints/scc_func.sdc FORCE
	$(stamp)

$(E)/synth/scc.v: $(E)/synth/inputs.sha
	@date +%s > $(E)/synth/start
	$(ECO_SYNTHESIS) $(E)/synth constraints/scc_func.sdc $(E)/src/rtl/*.v > $(E)/synth/synth.log 2>&1 \
	  || (tail -20 $(E)/synth/synth.log; false)
	@grep -E "^(cells|registers|area) " $(E)/synth/synth_results.txt
	@echo "eco synth: $$(( $$(date +%s) - $$(cat $(E)/synth/start) )) s"

$(E)/compare/patch.txt: $(B)/synth/scc.v $(E)/synth/scc.v scripts/eco_compare.py
	@mkdir -p $(E)/compare
	python3 scripts/eco_compare.py $(B)/synth/scc.v $(E)/synth/scc.v $(addprefix --allow ,$(ECO_ALLOWED)) \
	  --report $(E)/compare/report.txt --patch $@.new > $(E)/compare/compare.log 2>&1 || (tail -20 $(E)/compare/compare.log; false)
	@mv $@.new $@
	@grep -E "^(registers|cells)" $(E)/compare/report.txt || true

# the comparison must refuse a gate of another function in engine 3, outside the allowed units, and a netlist
# line that it cannot read
ECO_BAD = $(E)/compare_bad

define eco_refused
if [ $$status -eq $(2) ] && [ -n "$$expected" ] && grep -qF "FAIL $$expected" $(ECO_BAD)/$(1).log; then \
  echo "eco_compare refused $(1): $$(grep -m1 -F "FAIL $$expected" $(ECO_BAD)/$(1).log)"; \
else \
  echo "eco_compare did not refuse $(1) with exit $(2) (exit $$status), see $(ECO_BAD)/$(1).log"; exit 1; \
fi
endef

eco-compare-bad: $(B)/synth/scc.v scripts/eco_compare.py tests/cases/eco_compare_engine_gate.py \
  tests/cases/eco_compare_unreadable.sed
	@mkdir -p $(ECO_BAD)
	@python3 tests/cases/eco_compare_engine_gate.py $(B)/synth/scc.v $(ECO_BAD)/engine_gate.v
	@python3 scripts/eco_compare.py $(B)/synth/scc.v $(ECO_BAD)/engine_gate.v $(addprefix --allow ,$(ECO_ALLOWED)) \
	  --report $(ECO_BAD)/engine_gate.txt --patch $(ECO_BAD)/engine_gate.patch > $(ECO_BAD)/engine_gate.log 2>&1; \
	status=$$?; expected=$$(sed -n 's/^# refused with: //p' tests/cases/eco_compare_engine_gate.py); \
	$(call eco_refused,engine_gate,1)
	@sed -f tests/cases/eco_compare_unreadable.sed $(B)/synth/scc.v > $(ECO_BAD)/unreadable.v
	@python3 scripts/eco_compare.py $(B)/synth/scc.v $(ECO_BAD)/unreadable.v $(addprefix --allow ,$(ECO_ALLOWED)) \
	  --report $(ECO_BAD)/unreadable.txt --patch $(ECO_BAD)/unreadable.patch > $(ECO_BAD)/unreadable.log 2>&1; \
	status=$$?; expected=$$(sed -n 's/^# refused with: //p' tests/cases/eco_compare_unreadable.sed); \
	$(call eco_refused,unreadable,2)

$(E)/start/inputs.sha: $(B)/eco/scc.odb flow/eco_start.tcl $(ECO_SETTINGS) FORCE
	$(stamp)
$(E)/change/inputs.sha: $(E)/start/scc.odb $(E)/compare/patch.txt flow/eco_change.tcl $(ECO_SETTINGS) FORCE
	$(stamp)
$(E)/route/inputs.sha: $(E)/change/scc.odb flow/eco_route.tcl $(ECO_SETTINGS) FORCE
	$(stamp)

$(E)/start/scc.odb: $(E)/start/inputs.sha
	$(call stage,start,flow/eco_start.tcl)
$(E)/change/scc.odb: $(E)/change/inputs.sha
	$(call stage,change,flow/eco_change.tcl)
	@grep "^eco change:" $(E)/change/change.log
$(E)/route/scc.odb: $(E)/route/inputs.sha
	$(call stage,route,flow/eco_route.tcl)
	@grep "^eco route:" $(E)/route/route.log
	@cat $(E)/route/wns_func.rpt $(E)/route/hold_func.rpt $(E)/route/hold_shift.rpt $(E)/route/hold_capture.rpt

$(E)/repair/inputs.sha: $(E)/route/scc.odb flow/eco_repair.tcl $(ECO_SETTINGS) FORCE
	$(stamp)
$(E)/final/inputs.sha: $(E)/repair/scc.odb flow/eco_final.tcl scripts/merge_gds.py $(ECO_SETTINGS) FORCE
	$(stamp)

$(E)/repair/scc.odb: $(E)/repair/inputs.sha
	$(call stage,repair,flow/eco_repair.tcl)
	@grep "^eco repair:" $(E)/repair/repair.log
	@cat $(E)/repair/wns_func.rpt $(E)/repair/hold_func.rpt $(E)/repair/hold_shift.rpt $(E)/repair/hold_capture.rpt
$(E)/final/scc.gds: $(E)/final/inputs.sha
	$(call stage,final,flow/eco_final.tcl)
	python3 scripts/merge_gds.py $(E)/final/scc.def $@ $(addprefix --macro ,$(MACROS)) > $(E)/final/merge_gds.log 2>&1 \
	  || (cat $(E)/final/merge_gds.log; false)
	@cat $(E)/final/merge_gds.log
	PICTURE_DEF=$(E)/final/scc.def PICTURE_PNG=doc/images/scc_eco_routed.png $(PICTURE) flow/picture.tcl \
	  > $(E)/final/picture.log 2>&1
	PICTURE_DEF=$(E)/final/scc.def PICTURE_PNG=doc/images/scc_eco_cells.png PICTURE_CELLS=$(E)/change/cells.txt \
	  $(PICTURE) flow/picture.tcl > $(E)/final/picture_cells.log 2>&1

eco-repair: $(E)/repair/scc.odb
eco-final: $(E)/final/scc.gds

# the [frozen] table of the ECO's sign-off lists the cells that the change stage removed; the check refuses a table
# that differs from the build
eco-frozen: $(E)/change/scc.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(E)/change/removed.txt signoff/scc_eco_frozen.toml --write

eco-frozen-check: $(E)/change/scc.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(E)/change/removed.txt signoff/scc_eco_frozen.toml

eco-frozen-check-bad: $(E)/change/scc.odb scripts/eco_frozen.py tests/cases/eco_frozen_stale.toml
	@if python3 scripts/eco_frozen.py $(E)/change/removed.txt tests/cases/eco_frozen_stale.toml > $(E)/frozen_bad.log; then \
	  echo "eco_frozen passed a table that differs from the removed cells"; false; \
	else \
	  echo "eco_frozen refused the stale table: $$(grep -m1 '^FAIL' $(E)/frozen_bad.log)"; \
	fi

# the patched bench's long run, a class count past 2^16 between two snapshots (about 80 s, outside the 40 s runs of
# the bench check)
eco-bench-long: $(E)/src/design.json
	@rm -rf $(E)/bench_long && mkdir -p $(E)/bench_long
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module scc_tb -I$(E)/src/tb $(E)/src/rtl/*.v \
	  $(E)/src/tb/macros/*.v $(E)/src/tb/cells/ICGx1_ASAP7_75t_R.v $(E)/src/tb/scc_tb.sv --Mdir $(E)/bench_long -j 4 \
	  > $(E)/bench_long/build.log 2>&1 || (tail -20 $(E)/bench_long/build.log; false)
	$(E)/bench_long/Vscc_tb +test=class_carry +cases=$(E)/src/tests/cases +period_ns=0.709 > $(E)/bench_long/run.log 2>&1; \
	status=$$?; tail -3 $(E)/bench_long/run.log; \
	if [ $$status -ne 0 ] || ! grep -q "BENCH PASS" $(E)/bench_long/run.log; then \
	  echo "the long bench run failed, see $(E)/bench_long/run.log"; false; \
	fi

# the project's own checks on the ECO's database, with the scripts of release 1.1's
ECO_CLOCK_CHECK = CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_DATABASE=$(E)/repair/scc.odb CLOCK_SPEF=$(E)/repair/scc.spef $(LAYOUT) scripts/clock_check.tcl
ECO_BUS_FIGURES = BUS_DATABASE=$(E)/repair/scc.odb BUS_SPEF=$(E)/repair/scc.spef $(LAYOUT) scripts/bus_figures.tcl
ECO_BUS_CHECK = python3 scripts/bus_plan_check.py --slow $(E)/bus/ss.tsv --fast $(E)/bus/ff.tsv \
  --geometry $(E)/bus/geometry.tsv --sdc constraints/scc_func.sdc

eco-check-route: $(E)/repair/scc.odb
	python3 scripts/check_route.py $(E)/repair signoff/pending

eco-check-outline: $(E)/final/scc.gds
	python3 scripts/check_placement.py --outline-only $(E)/final/scc.def

eco-scan-sim: $(E)/final/scc.gds scripts/scan_shift.py $(MACROS:%=tb/macros/%.v) tools/tools.mk
	@rm -rf $(E)/scan && mkdir -p $(E)/scan
	python3 scripts/scan_shift.py $(E)/final/scc.v $(E)/scan > $(E)/scan/trace.log || (cat $(E)/scan/trace.log; false)
	timeout 600 $(SCAN_SIM) $(E)/scan/bench.f > $(E)/scan/sim.log 2>&1 || (tail -30 $(E)/scan/sim.log; false)
	@grep "^scan shift passed" $(E)/scan/sim.log || (tail -30 $(E)/scan/sim.log; false)
	@sed -n '/^chain/,/^$$/p' $(E)/scan/chains.rpt

# insertion, skew and port registers of the ECO's trees; the ECO adds no clock tree stage, so the hold buffers of
# release 1.1's stages are judged by clock-check alone
eco-clock-check: $(E)/repair/scc.odb scripts/clock_check.tcl
	@mkdir -p $(E)/clock
	@echo "parts: func ss, func tt, func ff, shift ss, shift tt, shift ff" > $(E)/clock/check.log
	@result=0; for mode in func shift; do for corner in ss tt ff; do \
	  run=$(E)/clock/$${mode}_$$corner; rm -f $$run.rpt; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$$run.rpt $(ECO_CLOCK_CHECK) > $$run.log 2>&1; \
	  status=$$?; [ $$status -eq 0 ] || result=1; \
	  { cat $$run.rpt 2>/dev/null || echo "FAIL $$mode $$corner: no report, see $$run.log"; \
	    echo "end $$mode $$corner: exit $$status"; } | tee -a $(E)/clock/check.log; \
	done; done; exit $$result

$(E)/bus/ss.tsv $(E)/bus/geometry.tsv &: $(E)/repair/scc.odb $(BUS_SCRIPTS) $(BUS_PLAN)
	@mkdir -p $(E)/bus
	BUS_CORNER=ss BUS_OUTPUT=$(E)/bus/ss.tsv BUS_GEOMETRY=$(E)/bus/geometry.tsv $(ECO_BUS_FIGURES) > $(E)/bus/ss.log 2>&1 \
	  || (tail -5 $(E)/bus/ss.log; false)

$(E)/bus/ff.tsv: $(E)/repair/scc.odb $(BUS_SCRIPTS) $(BUS_PLAN)
	@mkdir -p $(E)/bus
	BUS_CORNER=ff BUS_OUTPUT=$@ $(ECO_BUS_FIGURES) > $(E)/bus/ff.log 2>&1 || (tail -5 $(E)/bus/ff.log; false)

eco-bus-plan-check: $(E)/bus/ss.tsv $(E)/bus/ff.tsv $(E)/bus/geometry.tsv scripts/bus_plan_check.py
	@$(ECO_BUS_CHECK) --netlist $(E)/repair/scc.v $(BUS_LIBERTY) > $(E)/bus/check.log 2>&1; status=$$?; \
	grep -v "^ok " $(E)/bus/check.log; exit $$status

# four-state check after reset on the patched RTL, with the patched copies of its bad inputs
eco-xcheck: $(E)/src/design.json
	@$(MAKE) --no-print-directory xcheck RTL="$(sort $(wildcard $(E)/src/rtl/*.v))" XCHECK_RTL_DIR=$(E)/src/rtl \
	  XCHECK_BAD="$(wildcard $(E)/src/tests/cases/xcheck_*.v)" XCHECK_BUILD=$(E)/xcheck

# release 1.2's hand-off views in views_eco/, from the ECO's final database
ECO_VIEWS = VIEWS=$(E)/views VIEWS_FINAL=$(E)/final VIEWS_COMMITTED=views_eco VIEWS_CHECK=$(E)/views_check \
  VIEWS_CLOCK=$(E)/clock VIEWS_CLOCK_CHECK=eco-clock-check VIEWS_BAD=$(E)/views_bad

eco-views: $(E)/final/scc.gds
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)
eco-views-update: $(E)/final/scc.gds
	@$(MAKE) --no-print-directory views-update $(ECO_VIEWS)
eco-views-check: $(E)/final/scc.gds
	@$(MAKE) --no-print-directory views-check $(ECO_VIEWS)
eco-views-check-bad: $(E)/final/scc.gds
	@$(MAKE) --no-print-directory views-check-bad $(ECO_VIEWS)

# the flow's own proof of the ECO's netlist against the patched synthesis and through it against the patched RTL
eco-equiv: $(E)/equiv/passed

$(E)/equiv/passed: private RTL = $(sort $(wildcard $(E)/src/rtl/*.v))
$(E)/equiv/passed: private EQUIV_STAGES = $(E)/synth/stages
$(E)/equiv/passed: $(E)/final/scc.gds $(E)/synth/scc.v tools/equiv.yaml tools/equiv_paired.yaml scripts/fold_gate_copies.py
	@rm -rf $(E)/equiv && mkdir -p $(E)/equiv/inputs
	python3 scripts/remove_ports.py $(E)/final/scc.v $(E)/equiv/inputs/scc.v scan_out
	python3 scripts/fold_gate_copies.py $(E)/equiv/inputs/scc.v $(E)/equiv/inputs/scc_rejoined.v \
	  $(E)/equiv/inputs/scc_folded.v
	python3 scripts/remove_ports.py $(E)/synth/scc.v $(E)/equiv/inputs/synth.v scan_out
	$(call EQUIV_ECO,$(E)/equiv)

# layout stages, each from the checkpoint before it
floorplan: $(B)/floorplan/scc.odb
pdn: $(B)/pdn/scc.odb
scan_swap: $(B)/scan_swap/scc.odb
global_place: $(B)/global_place/scc.odb
scan_stitch: $(B)/scan_stitch/scc.odb
place: $(B)/place/scc.odb
cts: $(B)/cts/scc.odb
global_route: $(B)/global_route/scc.odb
route: $(B)/route/scc.odb
eco: $(B)/eco/scc.odb
final: $(B)/final/scc.gds

$(B)/floorplan/inputs.sha: $(B)/synth/scc.v flow/floorplan.tcl flow/outline.json $(SETTINGS) FORCE
	$(stamp)
$(B)/pdn/inputs.sha: $(B)/floorplan/scc.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/scan_swap/inputs.sha: $(B)/pdn/scc.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/global_place/inputs.sha: $(B)/scan_swap/scc.odb flow/place.tcl flow/station_regions.tcl doc/bus_plan/stations.tsv \
  doc/bus_plan/regions.tsv $(SETTINGS) FORCE
	$(stamp)
$(B)/scan_stitch/inputs.sha: $(B)/global_place/scc.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/place/inputs.sha: $(B)/scan_stitch/scc.odb flow/detail_place.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/cts/inputs.sha: $(B)/place/scc.odb flow/cts.tcl scripts/clock_report.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/global_route/inputs.sha: $(B)/cts/scc.odb flow/global_route.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/route/inputs.sha: $(B)/global_route/scc.odb flow/route.tcl scripts/clock_report.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/eco/inputs.sha: $(B)/route/scc.odb flow/eco.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/final/inputs.sha: $(B)/eco/scc.odb flow/final.tcl scripts/merge_gds.py $(SETTINGS) FORCE
	$(stamp)

define stage
	@date +%s > $(dir $@)start
	$(LAYOUT) $(2) > $(dir $@)$(1).log 2>&1 || (tail -30 $(dir $@)$(1).log; false)
	@echo "$(1): $$(( $$(date +%s) - $$(cat $(dir $@)start) )) s"
endef

$(B)/floorplan/scc.odb: $(B)/floorplan/inputs.sha
	$(call stage,floorplan,flow/floorplan.tcl)
	@grep "^outline:" $(B)/floorplan/floorplan.log
$(B)/pdn/scc.odb: $(B)/pdn/inputs.sha
	$(call stage,pdn,flow/pdn.tcl)
$(B)/scan_swap/scc.odb: $(B)/scan_swap/inputs.sha
	$(call stage,scan_swap,flow/scan_swap.tcl)
	@grep "^scan swap:" $(B)/scan_swap/scan_swap.log
$(B)/global_place/scc.odb: $(B)/global_place/inputs.sha
	$(call stage,global_place,flow/place.tcl)
$(B)/scan_stitch/scc.odb: $(B)/scan_stitch/inputs.sha
	$(call stage,scan_stitch,flow/scan_stitch.tcl)
	@grep "^scan " $(B)/scan_stitch/scan_stitch.log | tail -3
$(B)/place/scc.odb: $(B)/place/inputs.sha
	$(call stage,place,flow/detail_place.tcl)
	@cat $(B)/place/wns.rpt $(B)/place/tns.rpt
$(B)/cts/scc.odb: $(B)/cts/inputs.sha
	$(call stage,cts,flow/cts.tcl)
	@cat $(B)/cts/wns_func.rpt $(B)/cts/hold_func.rpt $(B)/cts/hold_shift.rpt $(B)/cts/hold_capture.rpt
	@grep -E "^hold buffers|^clock tree cells" $(B)/cts/clock.rpt
$(B)/global_route/scc.odb: $(B)/global_route/inputs.sha
	$(call stage,global_route,flow/global_route.tcl)
	@cat $(B)/global_route/wns_func.rpt $(B)/global_route/hold_func.rpt $(B)/global_route/hold_shift.rpt $(B)/global_route/hold_capture.rpt
$(B)/route/scc.odb: $(B)/route/inputs.sha
	$(call stage,route,flow/route.tcl)
	@cat $(B)/route/wns_func.rpt $(B)/route/hold_func.rpt $(B)/route/hold_shift.rpt $(B)/route/hold_capture.rpt
$(B)/eco/scc.odb: $(B)/eco/inputs.sha
	$(call stage,eco,flow/eco.tcl)
	@grep "^eco:" $(B)/eco/eco.log
	@cat $(B)/eco/wns_func.rpt $(B)/eco/hold_func.rpt $(B)/eco/hold_shift.rpt $(B)/eco/hold_capture.rpt
$(B)/final/scc.gds: $(B)/final/inputs.sha
	$(call stage,final,flow/final.tcl)
	python3 scripts/merge_gds.py $(B)/final/scc.def $@ $(addprefix --macro ,$(MACROS)) > $(B)/final/merge_gds.log 2>&1 \
	  || (cat $(B)/final/merge_gds.log; false)
	@cat $(B)/final/merge_gds.log
	PICTURE_DEF=$(B)/final/scc.def PICTURE_PNG=doc/images/scc_routed.png $(PICTURE) flow/picture.tcl > $(B)/final/picture.log 2>&1

# hand-off views for chip integration, each from the final database
VIEWS ?= $(B)/views
VIEWS_FINAL ?= $(B)/final
VIEWS_COMMITTED ?= views
VIEW_CORNERS := SS TT FF
VIEW_MODELS := $(VIEW_CORNERS:%=scc_%) $(VIEW_CORNERS:%=scc_shift_%)
VIEW_FILES := scc.lef scc.v scc_power.v scc.spef $(VIEW_MODELS:%=%.lib) $(VIEW_MODELS:%=%.sdc) scc.gds pins.csv
VIEW_LAYOUT = VIEWS_DATABASE=$(VIEWS_FINAL)/scc.odb VIEWS_OUTPUT=$(VIEWS) $(LAYOUT) flow/views.tcl

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/inputs.sha: $(VIEWS_FINAL)/scc.gds flow/views.tcl scripts/pin_order.py $(SETTINGS) FORCE
	$(stamp)
	@mkdir -p $(VIEWS)/logs

$(VIEWS)/scc.lef $(VIEWS)/scc.v $(VIEWS)/scc_power.v $(VIEWS)/scc.spef &: $(VIEWS)/inputs.sha
	$(VIEW_LAYOUT) > $(VIEWS)/logs/views.log 2>&1 || (tail -30 $(VIEWS)/logs/views.log; false)
	@grep -E "^(outline|supply pins|abstract):" $(VIEWS)/logs/views.log

# one session a mode and corner, with only that corner's libraries loaded, for the model and its SDC
$(VIEWS)/scc_shift_%.lib $(VIEWS)/scc_shift_%.sdc &: $(VIEWS)/scc.spef $(VIEWS)/inputs.sha
	VIEWS_MODE=shift VIEWS_CORNER=$* $(VIEW_LAYOUT) > $(VIEWS)/logs/timing_shift_$*.log 2>&1 \
	  || (tail -30 $(VIEWS)/logs/timing_shift_$*.log; false)
	@grep "^reference:" $(VIEWS)/logs/timing_shift_$*.log

$(VIEWS)/scc_%.lib $(VIEWS)/scc_%.sdc &: $(VIEWS)/scc.spef $(VIEWS)/inputs.sha
	VIEWS_MODE=func VIEWS_CORNER=$* $(VIEW_LAYOUT) > $(VIEWS)/logs/timing_$*.log 2>&1 || (tail -30 $(VIEWS)/logs/timing_$*.log; false)
	@grep "^reference:" $(VIEWS)/logs/timing_$*.log

$(VIEWS)/scc.gds: $(VIEWS)/inputs.sha
	cp $(VIEWS_FINAL)/scc.gds $@

$(VIEWS)/pins.csv: $(VIEWS)/inputs.sha
	python3 scripts/pin_order.py $(VIEWS_FINAL)/scc.def $@

# the views that integration receives are committed under views/; sign-off compares them with the built ones
COMMITTED_VIEWS := scc.lef pins.csv $(VIEW_MODELS:%=%.lib) $(VIEW_MODELS:%=%.sdc)

views-update: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/

# chip-level trial of the views: the LEF against the pins, the outline and the GDS, and the models with their SDC
# against the block's flat timing and the clock check. The model alone and the flat block are timed by the layout
# tool that writes the models, so that their difference is what the abstraction loses. The trial top and a second
# flat timing, for the correlation table, run in OpenSTA as a chip would time them.
VIEWS_CHECK ?= $(B)/views_check
VIEWS_CLOCK ?= $(B)/clock
VIEWS_CLOCK_CHECK ?= clock-check
VIEWS_TOLERANCE ?= 5
VIEWS_OUTLINE = $(wildcard flow/outline.json)
VIEWS_TIMING = $(LAYOUT) scripts/views_timing.tcl
VIEWS_STA = openroad -no_init -exit scripts/views_timing.tcl
VIEWS_GEOMETRY = python3 scripts/views_geometry.py
VIEWS_COMPARE = python3 scripts/views_compare.py --tolerance $(VIEWS_TOLERANCE)
VIEWS_TABLES := $(foreach mode,func shift,\
  $(foreach corner,SS FF,$(VIEWS_CHECK)/flat_$(mode)_$(corner).tsv $(VIEWS_CHECK)/opensta_$(mode)_$(corner).tsv) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/model_$(mode)_$(corner).tsv $(VIEWS_CHECK)/trial_$(mode)_$(corner).tsv))

$(VIEWS_CHECK)/floorplan.tcl: $(addprefix $(VIEWS)/,pins.csv $(VIEW_MODELS:%=%.lib) $(VIEW_MODELS:%=%.sdc)) scripts/views_trial.py
	python3 scripts/views_trial.py $(VIEWS) $(VIEWS_FINAL)/scc.def $(VIEWS_CHECK)

# one session a side, mode and corner: the flat block, the model alone with its SDC, and the trial top
define views_session
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $@
	@stem=$(notdir $*); VIEWS_CHECK_SIDE=$(1) VIEWS_CHECK_MODE=$${stem%_*} VIEWS_CHECK_CORNER=$${stem##*_} \
	  VIEWS_CHECK_VIEWS=$(VIEWS) VIEWS_CHECK_TRIAL=$(VIEWS_CHECK) VIEWS_CHECK_OUTPUT=$@.new $(2) > $(basename $@).log 2>&1 \
	  || (tail -5 $(basename $@).log; false)
	@mv $@.new $@
endef

$(VIEWS_CHECK)/flat_%.tsv: $(VIEWS)/scc.v $(VIEWS)/scc.spef scripts/views_timing.tcl $(SDC)
	$(call views_session,flat,$(VIEWS_TIMING))
$(VIEWS_CHECK)/opensta_%.tsv: $(VIEWS)/scc.v $(VIEWS)/scc.spef scripts/views_timing.tcl $(SDC)
	$(call views_session,flat,$(VIEWS_STA))
$(VIEWS_CHECK)/model_%.tsv: $(VIEWS_CHECK)/floorplan.tcl scripts/views_timing.tcl
	$(call views_session,model,$(VIEWS_TIMING))
$(VIEWS_CHECK)/trial_%.tsv: $(VIEWS_CHECK)/floorplan.tcl scripts/views_timing.tcl
	$(call views_session,trial,$(VIEWS_STA))

# the clock check's reports are compared below; a missed clock target is taken only where signoff/pending lists it
views-check: views
	$(call listed_miss,$(VIEWS_CLOCK_CHECK),clock_check,$(VIEWS_CLOCK)/check.log)
	@mkdir -p $(VIEWS_CHECK)
	@$(MAKE) --no-print-directory -k $(VIEWS_TABLES); tables=$$?; \
	$(VIEWS_GEOMETRY) $(VIEWS)/scc.lef $(VIEWS)/pins.csv $(VIEWS_FINAL)/scc.def --gds $(VIEWS)/scc.gds \
	  $(if $(VIEWS_OUTLINE),--outline $(VIEWS_OUTLINE)); geometry=$$?; \
	$(VIEWS_COMPARE) $(VIEWS) $(VIEWS_CHECK) $(VIEWS_CLOCK); timing=$$?; \
	test $$tables -eq 0 -a $$geometry -eq 0 -a $$timing -eq 0

# each comparison must refuse a bad input: a fault planted in a copy of the small views, timed in func at SS or,
# for tests/cases/views_shift_*.fault, in shift at FF, a reduced outline or DEF, a floorplan that the block does
# not fit, or a missing OpenSTA timing for the correlation
VIEWS_BAD ?= $(B)/views_bad
VIEWS_SHIFT_FAULTS := $(wildcard tests/cases/views_shift_*.fault)
VIEWS_FAULTS := $(filter-out $(VIEWS_SHIFT_FAULTS),$(wildcard tests/cases/views_*.fault))

define views_refused
if grep -q "^FAIL $(2)" $(VIEWS_BAD)/$(1).log; then \
  echo "views check refused $(1): $$(grep -m1 '^FAIL $(2)' $(VIEWS_BAD)/$(1).log)"; \
else \
  echo "views check did not refuse $(1), see $(VIEWS_BAD)/$(1).log"; result=1; \
fi
endef

# every refusal that a fault file names, in the log of its comparison
define views_expected
sed -n 's/^# refused with: //p' $$fault > $$folder/expected; \
if [ ! -s $$folder/expected ]; then echo "$$fault names no refusal"; result=1; fi; \
while IFS= read -r expected; do \
  if grep -qF "FAIL $$expected" $(VIEWS_BAD)/$$name.log; then \
    echo "views check refused $$name: $$(grep -m1 -F "FAIL $$expected" $(VIEWS_BAD)/$$name.log)"; \
  else \
    echo "views check did not refuse $$name with FAIL $$expected, see $(VIEWS_BAD)/$$name.log"; result=1; \
  fi; \
done < $$folder/expected
endef

views-check-bad: views $(VIEWS_CHECK)/floorplan.tcl $(VIEWS_CHECK)/flat_func_SS.tsv $(VIEWS_CHECK)/flat_func_FF.tsv \
  $(VIEWS_CHECK)/opensta_func_SS.tsv $(VIEWS_CHECK)/opensta_func_FF.tsv $(VIEWS_CHECK)/model_func_SS.tsv \
  $(VIEWS_CHECK)/model_func_FF.tsv $(VIEWS_CHECK)/flat_shift_FF.tsv
	@if [ -z "$(VIEWS_FAULTS)" ]; then echo "no bad input tests/cases/views_*.fault for the views check"; false; fi
	@if [ -z "$(VIEWS_SHIFT_FAULTS)" ]; then echo "no bad input tests/cases/views_shift_*.fault for the views check"; false; fi
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@result=0; for fault in $(VIEWS_FAULTS); do \
	  name=$$(basename $$fault .fault); folder=$(VIEWS_BAD)/$$name; \
	  python3 scripts/views_fault.py $$fault $(VIEWS) $$folder > $(VIEWS_BAD)/$$name.log 2>&1 || result=1; \
	  $(VIEWS_GEOMETRY) $$folder/scc.lef $$folder/pins.csv $(VIEWS_FINAL)/scc.def >> $(VIEWS_BAD)/$$name.log 2>&1; \
	  cp $(VIEWS_CHECK)/flat_func_*.tsv $(VIEWS_CHECK)/opensta_func_*.tsv $(VIEWS_CHECK)/model_func_FF.tsv \
	    $(VIEWS_CHECK)/floorplan.tcl $(VIEWS_CHECK)/scc_alone.v $(VIEWS_CHECK)/trial_func* $$folder/; \
	  VIEWS_CHECK_SIDE=model VIEWS_CHECK_MODE=func VIEWS_CHECK_CORNER=SS VIEWS_CHECK_VIEWS=$$folder \
	    VIEWS_CHECK_TRIAL=$$folder VIEWS_CHECK_OUTPUT=$$folder/model_func_SS.tsv $(VIEWS_TIMING) > $$folder/model.log 2>&1; \
	  VIEWS_CHECK_SIDE=trial VIEWS_CHECK_MODE=func VIEWS_CHECK_CORNER=SS VIEWS_CHECK_VIEWS=$$folder \
	    VIEWS_CHECK_TRIAL=$$folder VIEWS_CHECK_OUTPUT=$$folder/trial_func_SS.tsv $(VIEWS_STA) > $$folder/trial.log 2>&1; \
	  $(VIEWS_COMPARE) $$folder $$folder $(VIEWS_CLOCK) --modes func --flat-corners SS FF --trial-corners SS \
	    >> $(VIEWS_BAD)/$$name.log 2>&1; \
	  $(views_expected); \
	done; \
	$(VIEWS_GEOMETRY) $(VIEWS)/scc.lef $(VIEWS)/pins.csv $(VIEWS_FINAL)/scc.def \
	  --outline tests/cases/views_outline_moved.json > $(VIEWS_BAD)/outline_moved.log 2>&1; \
	$(call views_refused,outline_moved,outline pin in_valid); \
	$(VIEWS_GEOMETRY) $(VIEWS)/scc.lef $(VIEWS)/pins.csv tests/cases/views_other_design.def \
	  --gds $(VIEWS)/scc.gds > $(VIEWS_BAD)/other_design.log 2>&1; \
	$(call views_refused,other_design,gds top cell); \
	mkdir -p $(VIEWS_BAD)/small_die && cp $(VIEWS_CHECK)/scc_alone.v $(VIEWS_CHECK)/trial_func* $(VIEWS_BAD)/small_die/ \
	  && cp tests/cases/views_small_die.tcl $(VIEWS_BAD)/small_die/floorplan.tcl; \
	VIEWS_CHECK_SIDE=trial VIEWS_CHECK_MODE=func VIEWS_CHECK_CORNER=SS VIEWS_CHECK_VIEWS=$(VIEWS) \
	  VIEWS_CHECK_TRIAL=$(VIEWS_BAD)/small_die VIEWS_CHECK_OUTPUT=$(VIEWS_BAD)/small_die/trial_func_SS.tsv \
	  $(VIEWS_STA) > $(VIEWS_BAD)/small_die/trial.log 2>&1; \
	$(VIEWS_COMPARE) $(VIEWS) $(VIEWS_BAD)/small_die $(VIEWS_CLOCK) --modes func --flat-corners --trial-corners SS \
	  > $(VIEWS_BAD)/small_die.log 2>&1; \
	$(call views_refused,small_die,trial func SS: the block was not placed); \
	for fault in $(VIEWS_SHIFT_FAULTS); do \
	  name=$$(basename $$fault .fault); folder=$(VIEWS_BAD)/$$name; \
	  python3 scripts/views_fault.py $$fault $(VIEWS) $$folder > $(VIEWS_BAD)/$$name.log 2>&1 || result=1; \
	  cp $(VIEWS_CHECK)/flat_shift_FF.tsv $(VIEWS_CHECK)/floorplan.tcl $(VIEWS_CHECK)/scc_alone.v $$folder/; \
	  VIEWS_CHECK_SIDE=model VIEWS_CHECK_MODE=shift VIEWS_CHECK_CORNER=FF VIEWS_CHECK_VIEWS=$$folder \
	    VIEWS_CHECK_TRIAL=$$folder VIEWS_CHECK_OUTPUT=$$folder/model_shift_FF.tsv $(VIEWS_TIMING) > $$folder/model.log 2>&1; \
	  $(VIEWS_COMPARE) $$folder $$folder $(VIEWS_CLOCK) --modes shift --flat-corners FF --trial-corners \
	    --correlation-corners >> $(VIEWS_BAD)/$$name.log 2>&1; \
	  $(views_expected); \
	done; \
	mkdir -p $(VIEWS_BAD)/no_opensta && cp $(VIEWS_CHECK)/floorplan.tcl $(VIEWS_CHECK)/flat_func_SS.tsv \
	  $(VIEWS_CHECK)/model_func_SS.tsv $(VIEWS_BAD)/no_opensta/; \
	$(VIEWS_COMPARE) $(VIEWS) $(VIEWS_BAD)/no_opensta $(VIEWS_CLOCK) --modes func --flat-corners SS --trial-corners \
	  > $(VIEWS_BAD)/no_opensta.log 2>&1; \
	$(call views_refused,no_opensta,opensta func SS: no figures); \
	exit $$result

# hold buffers of the clock tree and global route stages by the class of path they pad, on the ECO database with
# its parasitics. A buffer that a later stage removed still counts, found in the DEF of its own stage. A buffer whose
# loads, through buffers, are all inputs of one memory group or all scan inputs takes that class; any other is judged
# by its worst hold path in func, shift and capture (input port, between clock gate groups, or other).
# hold-classes-record writes the table that the clock check compares with.
HOLDS := $(B)/holds
HOLD_LISTS = cts $(B)/cts/hold_buffers.txt global_route $(B)/global_route/hold_buffers.txt
HOLD_CLASSES = HOLD_DATABASE=$(B)/eco/scc.odb HOLD_SPEF=$(B)/eco/scc.spef $(LAYOUT) scripts/hold_classes.tcl
HOLD_RECORD ?= runs/hold_buffers_run12.tsv
HOLD_RUN ?= run 12
HOLD_COMMIT ?= $(shell git rev-parse --short HEAD)

$(HOLDS)/buffers.tsv: $(B)/eco/scc.odb $(B)/cts/hold_buffers.txt $(B)/global_route/hold_buffers.txt $(B)/cts/scc.def \
  $(B)/global_route/scc.def scripts/hold_classes.tcl
	@mkdir -p $(HOLDS)
	HOLD_LISTS="$(HOLD_LISTS)" HOLD_OUTPUT=$@ $(HOLD_CLASSES) > $(HOLDS)/classes.log 2>&1 || (tail -5 $(HOLDS)/classes.log; false)

# the ends within the route hold margin before the global route stage's hold repair, from the clock tree checkpoint
# (runs/11_release_1_1_layout.rst); outside CI
route-hold-trace: $(B)/cts/scc.odb scripts/route_hold_trace.tcl
	@mkdir -p $(B)/route_hold_trace
	TRACE_DATABASE=$(B)/cts/scc.odb TRACE_OUTPUT=$(B)/route_hold_trace $(LAYOUT) scripts/route_hold_trace.tcl \
	  > $(B)/route_hold_trace/trace.log 2>&1 || (tail -5 $(B)/route_hold_trace/trace.log; false)
	@grep "^trace:" $(B)/route_hold_trace/trace.log

hold-classes: $(HOLDS)/buffers.tsv scripts/hold_classes.py
	@python3 scripts/hold_classes.py table $<

hold-classes-record: $(HOLDS)/buffers.tsv scripts/hold_classes.py
	python3 scripts/hold_classes.py table $< --record $(HOLD_RECORD) --run "$(HOLD_RUN)" --commit "$(HOLD_COMMIT)"

# the classes must refuse a list that names an instance the database does not hold, and a missing list
hold-classes-bad: $(B)/eco/scc.odb scripts/hold_classes.tcl tests/cases/hold_buffers_unknown.txt
	@mkdir -p $(HOLDS)/bad
	@if HOLD_LISTS="cts $(B)/cts/hold_buffers.txt global_route tests/cases/hold_buffers_unknown.txt" \
	  HOLD_OUTPUT=$(HOLDS)/bad/unknown.tsv $(HOLD_CLASSES) > $(HOLDS)/bad/unknown.log 2>&1; then \
	  echo "hold_classes passed a list with an instance that does not exist"; false; \
	elif grep -q "listed hold buffers neither in .*hold99999 (global_route)" $(HOLDS)/bad/unknown.log; then \
	  echo "hold_classes refused the unknown instance: $$(grep -m1 -o 'listed hold buffers neither in.*' $(HOLDS)/bad/unknown.log)"; \
	else \
	  echo "hold_classes failed on the unknown instance without naming it, see $(HOLDS)/bad/unknown.log"; false; \
	fi
	@if HOLD_LISTS="cts $(B)/cts/hold_buffers.txt global_route $(HOLDS)/bad/no_such_list.txt" \
	  HOLD_OUTPUT=$(HOLDS)/bad/missing.tsv $(HOLD_CLASSES) > $(HOLDS)/bad/missing.log 2>&1; then \
	  echo "hold_classes passed a missing list"; false; \
	elif grep -q "hold buffers of global_route: no list" $(HOLDS)/bad/missing.log; then \
	  echo "hold_classes refused the missing list"; \
	else \
	  echo "hold_classes failed on the missing list without naming it, see $(HOLDS)/bad/missing.log"; false; \
	fi

# insertion delay, skew and port-register offsets from the mean arrival, a session for each mode and corner, then
# the hold buffers by class against the recorded run. The clk targets hold at SS: the latest register at most
# CLOCK_INSERTION_LIMIT after the pin and a skew of at most CLOCK_SKEW_LIMIT (ps), and the hold buffers of the
# clock tree and global route stages at most HOLD_BUFFER_SHARE of the recorded run's. Every report and the comparison
# go to check.log, each part closed by its exit status, for the listed miss to read.
CLOCK_INSERTION_LIMIT = 430
CLOCK_SKEW_LIMIT = 40
HOLD_BUFFER_SHARE = 0.5
CLOCK_CHECK = CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_DATABASE=$(B)/eco/scc.odb CLOCK_SPEF=$(B)/eco/scc.spef $(LAYOUT) scripts/clock_check.tcl
CLOCK_OUTPUT = $(B)/clock
CLOCK_FAULT =
HOLD_BUFFERS = $(HOLDS)/buffers.tsv

clock-check: $(B)/eco/scc.odb scripts/clock_check.tcl $(HOLDS)/buffers.tsv scripts/hold_classes.py $(HOLD_RECORD)
	@mkdir -p $(CLOCK_OUTPUT)
	@echo "parts: func ss, func tt, func ff, shift ss, shift tt, shift ff, hold buffers" > $(CLOCK_OUTPUT)/check.log
	@result=0; for mode in func shift; do for corner in ss tt ff; do \
	  run=$(CLOCK_OUTPUT)/$${mode}_$$corner; rm -f $$run.rpt; \
	  CLOCK_FAULT=$(CLOCK_FAULT) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$$run.rpt $(CLOCK_CHECK) \
	    > $$run.log 2>&1; \
	  status=$$?; [ $$status -eq 0 ] || result=1; \
	  { cat $$run.rpt 2>/dev/null || echo "FAIL $$mode $$corner: no report, see $$run.log"; \
	    echo "end $$mode $$corner: exit $$status"; } | tee -a $(CLOCK_OUTPUT)/check.log; \
	done; done; \
	python3 scripts/hold_classes.py compare $(HOLD_RECORD) $(HOLD_BUFFERS) --share $(HOLD_BUFFER_SHARE) \
	  > $(CLOCK_OUTPUT)/hold.log 2>&1; \
	status=$$?; [ $$status -eq 0 ] || result=1; \
	{ cat $(CLOCK_OUTPUT)/hold.log; echo "end hold buffers: exit $$status"; } | tee -a $(CLOCK_OUTPUT)/check.log; \
	exit $$result

# a failed check is taken only where signoff/pending covers every FAIL line of its log. The log is removed first,
# so that a check stopped before its recipe leaves no earlier log behind.
define listed_miss
	@rm -f $(3)
	$(MAKE) --no-print-directory $(1) || python3 scripts/listed_miss.py $(2) signoff/pending $(3)
endef

# the clock check must refuse a port register clocked 150 ps late, and a register clocked 300 ps late, which the
# insertion target's FAIL line must name
clock-check-bad: $(B)/eco/scc.odb scripts/clock_check.tcl tests/cases/clock_late_port_register.tcl \
  tests/cases/clock_late_register.tcl
	@mkdir -p $(B)/clock
	@if CLOCK_FAULT=tests/cases/clock_late_port_register.tcl CLOCK_MODE=func CLOCK_CORNER=ss \
	  CLOCK_REPORT=$(B)/clock/bad.rpt $(CLOCK_CHECK) > $(B)/clock/bad.log 2>&1; then \
	  echo "clock_check passed a port register clocked 150 ps late"; false; \
	elif grep -q "^FAIL func ss clk: port register u_input.port_data" $(B)/clock/bad.rpt; then \
	  echo "clock_check refused the late port register: $$(grep '^FAIL.*port register' $(B)/clock/bad.rpt)"; \
	else \
	  echo "clock_check failed on the bad input without judging it, see $(B)/clock/bad.log"; false; \
	fi
	@if CLOCK_FAULT=tests/cases/clock_late_register.tcl CLOCK_MODE=func CLOCK_CORNER=ss \
	  CLOCK_REPORT=$(B)/clock/bad_late.rpt $(CLOCK_CHECK) > $(B)/clock/bad_late.log 2>&1; then \
	  echo "clock_check passed a register clocked 300 ps late"; false; \
	elif expected=$$(sed -n 's/^# refused with: //p' tests/cases/clock_late_register.tcl) && [ -n "$$expected" ] \
	  && grep -qF "FAIL $$expected" $(B)/clock/bad_late.rpt; then \
	  echo "clock_check refused the late register: $$(grep '^FAIL.*latest register' $(B)/clock/bad_late.rpt)"; \
	else \
	  echo "clock_check did not name the late register in an insertion FAIL line, see $(B)/clock/bad_late.rpt"; false; \
	fi

# the listed miss must take the clock check's own misses and refuse, each with the lines its case names: a port
# register clocked late, hold buffers over the limit, sessions that stop before their report, a report without one
# of its lines, a log that stops, and a bus plan miss beside a listed one. The run without a fault gives the logs
# that the sed cases change.
LISTED_BAD := $(B)/listed_miss_bad

# the listed miss on $(1) must fail with every 'refused with' line of the case's file, tests/cases/listed_miss_$(2).*
define listed_refused
	@case=$(wildcard tests/cases/listed_miss_$(2).*); \
	if python3 scripts/listed_miss.py $(1) > $(LISTED_BAD)/$(2).gate 2>&1; then \
	  echo "listed_miss passed the $(2) case, see $(LISTED_BAD)/$(2).gate"; exit 1; \
	fi; \
	sed -n 's/^# refused with: //p' $$case > $(LISTED_BAD)/$(2).expected; \
	if [ ! -s $(LISTED_BAD)/$(2).expected ]; then echo "$$case names no refusal"; exit 1; fi; \
	while IFS= read -r expected; do \
	  grep -qF -- "$$expected" $(LISTED_BAD)/$(2).gate \
	    || { echo "listed_miss refused the $(2) case without '$$expected', see $(LISTED_BAD)/$(2).gate"; exit 1; }; \
	done < $(LISTED_BAD)/$(2).expected; \
	echo "listed_miss refused the $(2) case:"; grep -F -f $(LISTED_BAD)/$(2).expected $(LISTED_BAD)/$(2).gate
endef

# the clock check with the make variables $(2), then its listed miss
define listed_clock_case
	@$(MAKE) --no-print-directory clock-check CLOCK_OUTPUT=$(LISTED_BAD)/$(1) $(2) > $(LISTED_BAD)/$(1).out 2>&1; true
	$(call listed_refused,clock_check signoff/pending $(LISTED_BAD)/$(1)/check.log,$(1))
endef

listed-miss-bad: $(B)/eco/scc.odb scripts/clock_check.tcl $(HOLDS)/buffers.tsv scripts/hold_classes.py \
  scripts/listed_miss.py $(B)/bus/ss.tsv $(B)/bus/ff.tsv $(B)/bus/geometry.tsv scripts/bus_plan_check.py \
  $(wildcard tests/cases/listed_miss_*) tests/cases/pending_bus_setup
	@rm -rf $(LISTED_BAD) && mkdir -p $(LISTED_BAD)
	@$(MAKE) --no-print-directory clock-check CLOCK_OUTPUT=$(LISTED_BAD)/listed > $(LISTED_BAD)/listed.out 2>&1; \
	if python3 scripts/listed_miss.py clock_check signoff/pending $(LISTED_BAD)/listed/check.log \
	  > $(LISTED_BAD)/listed.gate 2>&1; then \
	  echo "listed_miss took the clock check's listed misses:"; grep "^listed miss:" $(LISTED_BAD)/listed.gate; \
	else \
	  echo "listed_miss refused the clock check without a fault, see $(LISTED_BAD)/listed.gate"; exit 1; \
	fi
	$(call listed_clock_case,port_register,CLOCK_FAULT=tests/cases/listed_miss_port_register.tcl)
	@python3 tests/cases/listed_miss_hold_buffers.py $(HOLDS)/buffers.tsv $(LISTED_BAD)/hold_buffers.tsv
	$(call listed_clock_case,hold_buffers,HOLD_BUFFERS=$(LISTED_BAD)/hold_buffers.tsv)
	$(call listed_clock_case,stopped_run,CLOCK_FAULT=tests/cases/listed_miss_stopped_run.tcl)
	@sed -f tests/cases/listed_miss_cut_report.sed $(LISTED_BAD)/listed/check.log > $(LISTED_BAD)/cut_report.log
	$(call listed_refused,clock_check signoff/pending $(LISTED_BAD)/cut_report.log,cut_report)
	@sed -f tests/cases/listed_miss_stopped_log.sed $(LISTED_BAD)/listed/check.log > $(LISTED_BAD)/stopped_log.log
	$(call listed_refused,clock_check signoff/pending $(LISTED_BAD)/stopped_log.log,stopped_log)
	@if python3 scripts/listed_miss.py clock_check signoff/pending $(LISTED_BAD)/no_log/check.log \
	  > $(LISTED_BAD)/no_log.gate 2>&1 || ! grep -q "failed without a log" $(LISTED_BAD)/no_log.gate; then \
	  echo "listed_miss did not refuse a missing log, see $(LISTED_BAD)/no_log.gate"; exit 1; \
	fi; \
	echo "listed_miss refused the missing log: $$(cat $(LISTED_BAD)/no_log.gate)"
	@$(BUS_CHECK) --netlist $(B)/eco/scc.v $(BUS_LIBERTY) > $(LISTED_BAD)/bus_plan.log 2>&1; \
	grep -q "^bus plan check passed: " $(LISTED_BAD)/bus_plan.log \
	  || { echo "the bus plan check did not pass, so its case cannot be made, see $(LISTED_BAD)/bus_plan.log"; exit 1; }
	@sed -f tests/cases/listed_miss_bus_hold.sed $(LISTED_BAD)/bus_plan.log > $(LISTED_BAD)/bus_hold.log
	$(call listed_refused,bus_plan_check tests/cases/pending_bus_setup $(LISTED_BAD)/bus_hold.log,bus_hold)

# bus plan: the tables in doc/bus_plan, the routed figures of each segment between two stations, and the
# check of the routed design against the tables
BUS_RUN ?= run 10
BUS_COMMIT ?= $(shell git rev-parse --short HEAD)
# the figures read the stations and segments, not the regions
BUS_PLAN := doc/bus_plan/stations.tsv doc/bus_plan/segments.tsv
BUS_SCRIPTS := scripts/bus_figures.tcl scripts/bus_plan.py
BUS_FIGURES = BUS_DATABASE=$(B)/eco/scc.odb BUS_SPEF=$(B)/eco/scc.spef $(LAYOUT) scripts/bus_figures.tcl
BUS_LIBERTY := $(foreach vt,RVT LVT,$(foreach lib,SEQ_$(vt)_SS_nldm_220123.lib AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib))) $(MACROS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib)
BUS_LEF := $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a $(MACROS),\
  --lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
BUS_CHECK = python3 scripts/bus_plan_check.py --slow $(B)/bus/ss.tsv --fast $(B)/bus/ff.tsv --geometry $(B)/bus/geometry.tsv \
  --sdc constraints/scc_func.sdc

# the plan's stations table with the rows of a bad input in place of the rows of the same path and station
define bus_stations
	awk -F '\t' 'NR == FNR {rows[$$1 FS $$2] = $$0; next} ($$1 FS $$2) in rows {$$0 = rows[$$1 FS $$2]; found++} {print} END {exit !found}' \
	  $(1) doc/bus_plan/stations.tsv > $(2) || (echo "$(1) replaces no row of doc/bus_plan/stations.tsv"; false)
endef

$(B)/bus/ss.tsv $(B)/bus/geometry.tsv &: $(B)/eco/scc.odb $(BUS_SCRIPTS) $(BUS_PLAN)
	@mkdir -p $(B)/bus
	BUS_CORNER=ss BUS_OUTPUT=$(B)/bus/ss.tsv BUS_GEOMETRY=$(B)/bus/geometry.tsv $(BUS_FIGURES) > $(B)/bus/ss.log 2>&1 \
	  || (tail -5 $(B)/bus/ss.log; false)

$(B)/bus/ff.tsv: $(B)/eco/scc.odb $(BUS_SCRIPTS) $(BUS_PLAN)
	@mkdir -p $(B)/bus
	BUS_CORNER=ff BUS_OUTPUT=$@ $(BUS_FIGURES) > $(B)/bus/ff.log 2>&1 || (tail -5 $(B)/bus/ff.log; false)

bus-plan: $(B)/bus/ss.tsv $(B)/bus/ff.tsv $(B)/bus/geometry.tsv scripts/bus_plan_table.py
	python3 scripts/bus_plan_table.py $(B)/bus/ss.tsv $(B)/bus/ff.tsv $(B)/bus/geometry.tsv "$(BUS_RUN)" $(BUS_COMMIT) \
	  doc/bus_plan_figures.rst

# the regions table of doc/bus_plan is written from the specification's, and the check refuses a copy that differs
bus-regions:
	python3 scripts/bus_regions.py --write doc/bus_plan/regions.tsv

bus-regions-check:
	python3 scripts/bus_regions.py doc/bus_plan/regions.tsv

bus-regions-check-bad:
	@mkdir -p build
	@if python3 scripts/bus_regions.py tests/cases/bus_regions_stale.tsv > build/bus_regions_bad.log; then \
	  echo "bus_regions passed a regions table that differs from the specification"; false; \
	elif grep -q "^FAIL region labeler_core is 160.160, " build/bus_regions_bad.log; then \
	  echo "bus_regions refused the stale table: $$(grep '^FAIL' build/bus_regions_bad.log)"; \
	else \
	  echo "bus_regions failed on the stale table for another reason, see build/bus_regions_bad.log"; false; \
	fi

# station registers outside their regions in the DEF of each stage, and how far each station moved from run 12's
# places when STATIONS_BEFORE names its DEF
STAGE_DEFS = $(wildcard $(foreach stage,global_place scan_stitch place cts global_route route eco,$(B)/$(stage)/scc.def))

station-regions:
	python3 scripts/station_regions.py $(if $(STATIONS_BEFORE),--before $(STATIONS_BEFORE)) $(STAGE_DEFS)

# the count must refuse the ECO stage's DEF with one record register moved out of its tile
station-regions-bad: $(B)/eco/scc.odb scripts/station_regions.py tests/cases/bus_station_free.py
	@mkdir -p $(B)/bus/bad
	@python3 tests/cases/bus_station_free.py $(B)/eco/scc.def $(B)/bus/bad/station_free.def \
	  'engine\[5\]\.u_engine\.rec_data\[' 300 190
	@if python3 scripts/station_regions.py $(B)/bus/bad/station_free.def > $(B)/bus/bad/station_regions.log; then \
	  echo "station_regions passed a record register out of its tile"; false; \
	elif grep -q "^  feature_records record: 1 of 320 outside .*engine\[5\]\.u_engine\.rec_data" $(B)/bus/bad/station_regions.log; then \
	  echo "station_regions refused the register out of its tile: $$(grep 'feature_records record' $(B)/bus/bad/station_regions.log)"; \
	else \
	  echo "station_regions failed on the bad DEF for another reason, see $(B)/bus/bad/station_regions.log"; false; \
	fi

# the bus figures must stop on a station that the netlist does not hold
bus-plan-bad: $(B)/eco/scc.odb $(BUS_SCRIPTS) $(BUS_PLAN) tests/cases/bus_missing_stage.tsv
	@mkdir -p $(B)/bus/bad
	@$(call bus_stations,tests/cases/bus_missing_stage.tsv,$(B)/bus/bad/missing_stage.tsv)
	@if BUS_STATIONS=$(B)/bus/bad/missing_stage.tsv BUS_CORNER=ss BUS_OUTPUT=$(B)/bus/bad/missing_stage_ss.tsv \
	  $(BUS_FIGURES) > $(B)/bus/bad/missing_stage.log 2>&1; then \
	  echo "bus_figures passed a station that does not exist"; false; \
	elif grep -q "no pins for input_broadcast trunk_data (register u_input.relay_data\*)" $(B)/bus/bad/missing_stage.log; then \
	  echo "bus_figures refused the missing station"; \
	else \
	  echo "bus_figures failed on the bad input for another reason, see $(B)/bus/bad/missing_stage.log"; false; \
	fi

# the routed design against the plan: stations in their regions, register stages, wire in its corridors and
# layers, repeaters, and setup at SS, hold at FF and transition at SS of each segment
bus-plan-check: $(B)/bus/ss.tsv $(B)/bus/ff.tsv $(B)/bus/geometry.tsv $(B)/eco/scc.odb scripts/bus_plan_check.py
	@$(BUS_CHECK) --netlist $(B)/eco/scc.v $(BUS_LIBERTY) > $(B)/bus/check.log 2>&1; status=$$?; \
	grep -v "^ok " $(B)/bus/check.log; exit $$status

# the check must refuse a plan with one station moved and a netlist with one register more on a path, each with
# a FAIL line that the routed design and its own plan do not give
bus-plan-check-bad: $(B)/bus/ss.tsv $(B)/bus/ff.tsv $(B)/bus/geometry.tsv $(B)/eco/scc.odb scripts/bus_plan_check.py \
  tests/cases/bus_plan_station_moved.tsv tests/cases/bus_extra_stage.py tests/cases/bus_station_free.py
	@mkdir -p $(B)/bus/bad
	@$(BUS_CHECK) --netlist $(B)/eco/scc.v $(BUS_LIBERTY) > $(B)/bus/bad/plan.log; \
	if ! grep -q "^bus plan check" $(B)/bus/bad/plan.log; then \
	  echo "bus_plan_check did not run on the plan, see $(B)/bus/bad/plan.log"; false; \
	fi
	@$(call bus_stations,tests/cases/bus_plan_station_moved.tsv,$(B)/bus/bad/station_moved.tsv)
	@$(BUS_CHECK) --stations $(B)/bus/bad/station_moved.tsv --netlist $(B)/eco/scc.v $(BUS_LIBERTY) \
	  > $(B)/bus/bad/station_moved.log; \
	refused=$$(grep "^FAIL station output port_data:" $(B)/bus/bad/station_moved.log); \
	if [ $$? -ne 0 ] || grep -q "^FAIL station output port_data:" $(B)/bus/bad/plan.log; then \
	  echo "bus_plan_check did not refuse the moved station, see $(B)/bus/bad/station_moved.log"; false; \
	else \
	  echo "bus_plan_check refused the moved station: $$refused"; \
	fi
	@python3 tests/cases/bus_station_free.py $(B)/eco/scc.def $(B)/bus/bad/station_free.def \
	  'engine\[5\]\.u_engine\.rec_data\[' 300 190
	@$(BUS_CHECK) --placement $(B)/bus/bad/station_free.def $(BUS_LEF) --netlist $(B)/eco/scc.v $(BUS_LIBERTY) \
	  > $(B)/bus/bad/station_free.log; \
	refused=$$(grep "^FAIL station feature_records record: 1 of 320 .*engine\[5\]\.u_engine\.rec_data.*outside engine_tile_5" \
	  $(B)/bus/bad/station_free.log); \
	if [ $$? -ne 0 ] || grep -q "^FAIL station feature_records record:" $(B)/bus/bad/plan.log; then \
	  echo "bus_plan_check did not refuse the register out of its tile, see $(B)/bus/bad/station_free.log"; false; \
	else \
	  echo "bus_plan_check refused the register out of its tile: $$refused"; \
	fi
	@python3 tests/cases/bus_extra_stage.py $(B)/eco/scc.v $(B)/bus/bad/extra_stage.v
	@$(BUS_CHECK) --netlist $(B)/bus/bad/extra_stage.v $(BUS_LIBERTY) > $(B)/bus/bad/extra_stage.log; \
	refused=$$(grep -E "^FAIL (stages|latency) input_broadcast" $(B)/bus/bad/extra_stage.log); \
	if [ $$? -ne 0 ] || grep -qE "^FAIL (stages|latency) input_broadcast" $(B)/bus/bad/plan.log; then \
	  echo "bus_plan_check did not refuse the added register, see $(B)/bus/bad/extra_stage.log"; false; \
	else \
	  echo "bus_plan_check refused the added register:"; echo "$$refused"; \
	fi

# wire length by net class on the ECO database: the nets of the bus plan's segments, clock nets, scan nets (links
# that reach only scan inputs, and the scan_en tree) and other signal nets, which must add up to the router's totals
WIRES := $(B)/wires
WIRE_CLASSES = WIRE_DATABASE=$(B)/eco/scc.odb WIRE_WORK=$(WIRES) WIRE_ROUTER_LOGS="$(B)/route/route.log $(B)/eco/eco.log" \
  $(LAYOUT) scripts/wire_classes.tcl

wire-classes: $(B)/eco/scc.odb scripts/wire_classes.tcl $(BUS_PLAN)
	@mkdir -p $(WIRES)
	@WIRE_OUTPUT=$(WIRES)/nets.tsv $(WIRE_CLASSES) > $(WIRES)/classes.log 2>&1 || (tail -20 $(WIRES)/classes.log; false)
	@sed -n '/^wire classes:/,$$p' $(WIRES)/classes.log

# the classes must refuse a register clocked from a signal net
WIRE_BAD_CASE := tests/cases/wire_classes_data_clock.tcl

wire-classes-bad: $(B)/eco/scc.odb scripts/wire_classes.tcl $(WIRE_BAD_CASE)
	@mkdir -p $(WIRES)/bad
	@expected=$$(sed -n 's/^# refused with: //p' $(WIRE_BAD_CASE)); \
	if [ -z "$$expected" ]; then echo "$(WIRE_BAD_CASE) names no refusal"; false; \
	elif WIRE_FAULT=$(WIRE_BAD_CASE) WIRE_OUTPUT=$(WIRES)/bad/nets.tsv $(WIRE_CLASSES) > $(WIRES)/bad/classes.log 2>&1; then \
	  echo "wire_classes passed a register clocked from a signal net"; false; \
	elif grep -qF "FAIL $$expected" $(WIRES)/bad/classes.log; then \
	  echo "wire_classes refused the register clocked from a signal net: $$(grep -m1 -F "FAIL $$expected" $(WIRES)/bad/classes.log)"; \
	else \
	  echo "wire_classes did not refuse the register with FAIL $$expected, see $(WIRES)/bad/classes.log"; false; \
	fi

# the router's result: every net routed, no DRC marker, and no negative slack that signoff/pending does not list
check-route: $(B)/eco/scc.odb
	python3 scripts/check_route.py $(B)/eco signoff/pending

# equivalence of the last netlist with the RTL
equiv: $(B)/equiv/passed

$(B)/equiv/passed: $(B)/eco/scc.odb $(RTL) tools/equiv.yaml tools/equiv_paired.yaml scripts/fold_gate_copies.py
	@rm -rf $(B)/equiv && mkdir -p $(B)/equiv/inputs
	python3 scripts/remove_ports.py $(B)/eco/scc.v $(B)/equiv/inputs/scc.v scan_out
	python3 scripts/fold_gate_copies.py $(B)/equiv/inputs/scc.v $(B)/equiv/inputs/scc_rejoined.v \
	  $(B)/equiv/inputs/scc_folded.v
	$(call EQUIV,$(B)/equiv)

# the first paired job must refuse a clock gate copy on another gate's enable, planted by a sed script into a copy of
# the proved inputs and folded again
EQUIV_BAD_CASE := tests/cases/equiv_copy_enable.sed
EQUIV_BAD_GATE = $(shell sed -n 's/^# refused at: //p' $(EQUIV_BAD_CASE))

equiv-bad: $(B)/equiv/passed
	@rm -rf $(B)/equiv_bad && mkdir -p $(B)/equiv_bad/inputs
	@date +%s > $(B)/equiv_bad/start
	@if [ -z "$(EQUIV_BAD_GATE)" ]; then echo "$(EQUIV_BAD_CASE) names no gate to be refused at"; false; fi
	sed -f $(EQUIV_BAD_CASE) $(B)/equiv/inputs/scc.v > $(B)/equiv_bad/inputs/scc.v
	@changed=$$(diff $(B)/equiv/inputs/scc.v $(B)/equiv_bad/inputs/scc.v | grep -c "^>"); \
	if [ "$$changed" != 1 ]; then echo "$(EQUIV_BAD_CASE) changed $$changed lines of the netlist, not one"; false; fi
	python3 scripts/fold_gate_copies.py $(B)/equiv_bad/inputs/scc.v $(B)/equiv_bad/inputs/scc_rejoined.v \
	  $(B)/equiv_bad/inputs/scc_folded.v
	$(call EQUIV_BAD,$(B)/equiv_bad,$(EQUIV_BAD_GATE),$(notdir $(EQUIV_BAD_CASE)))
	@echo "equiv-bad: $$(( $$(date +%s) - $$(cat $(B)/equiv_bad/start) )) s"

# constraints and taps in every mode and corner, on the placed design
early: $(B)/place/scc.odb
	$(SIGNOFF) --early $(B)/place/scc.$(LAYOUT_DATABASE) --out build/signoff/scc.early

# placement, floorplan and scan targets, and the SLVT share
check: $(B)/place/scc.odb
	python3 scripts/check_placement.py $(B)/place/scc.def
	python3 scripts/slvt_share.py $(B)/place/scc.def

# die, rows and pins of the routed and the final DEF against flow/outline.json
check-outline: $(B)/eco/scc.odb
	python3 scripts/check_placement.py --outline-only $(B)/eco/scc.def
	@if [ -f $(B)/final/scc.def ]; then \
	  echo "python3 scripts/check_placement.py --outline-only $(B)/final/scc.def"; \
	  python3 scripts/check_placement.py --outline-only $(B)/final/scc.def; \
	fi

# each check must refuse a bad input
check-bad:
	@python3 scripts/check_placement.py tests/cases/notch_pin.def > build/check_bad.log; \
	status=$$?; cat build/check_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL pins on notch edges" build/check_bad.log; then \
	  echo "check_placement refused the pin on the notch edge"; \
	else \
	  echo "check_placement did not refuse the pin on the notch edge"; false; \
	fi
	@python3 scripts/check_placement.py --outline-only tests/cases/outline_pin_moved.def > build/check_bad_outline.log; \
	status=$$?; cat build/check_bad_outline.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL outline pins: [0-9]* frozen pins, 1 differ" build/check_bad_outline.log \
	  && grep -q "^  in_data\[100\] on M5 at (127.356 288.318)" build/check_bad_outline.log; then \
	  echo "check_placement refused in_data[100] moved by one track"; \
	else \
	  echo "check_placement did not refuse in_data[100] moved by one track"; false; \
	fi
	@if python3 scripts/slvt_share.py tests/cases/slvt_heavy.v; then \
	  echo "slvt_share passed a netlist of half SLVT cells"; false; \
	else \
	  echo "slvt_share refused the netlist of half SLVT cells"; \
	fi
	@if python3 scripts/check_route.py tests/cases/route_bad signoff/pending; then \
	  echo "check_route passed an unrouted net, a short and a setup miss"; false; \
	else \
	  echo "check_route refused the unrouted net, the short and the setup miss"; \
	fi
	@if python3 scripts/listed_miss.py clock_check tests/cases/pending_unlisted $(B)/clock/check.log; then \
	  echo "listed_miss passed a failed check that the pending list does not name"; false; \
	else \
	  echo "listed_miss refused the failed check that the pending list does not name"; \
	fi

# every chain of the routed netlist shifted from its scan_in to its scan_out
scan-sim: $(B)/scan/passed

$(B)/scan/passed: $(B)/eco/scc.odb scripts/scan_shift.py $(MACROS:%=tb/macros/%.v) tools/tools.mk
	@rm -rf $(B)/scan && mkdir -p $(B)/scan
	@date +%s > $(B)/scan/start
	python3 scripts/scan_shift.py $(B)/eco/scc.v $(B)/scan > $(B)/scan/trace.log || (cat $(B)/scan/trace.log; false)
	timeout 600 $(SCAN_SIM) $(B)/scan/bench.f > $(B)/scan/sim.log 2>&1 || (tail -30 $(B)/scan/sim.log; false)
	@grep "^scan shift passed" $(B)/scan/sim.log || (tail -30 $(B)/scan/sim.log; false)
	@sed -n '/^chain/,/^$$/p' $(B)/scan/chains.rpt
	@echo "scan-sim: $$(( $$(date +%s) - $$(cat $(B)/scan/start) )) s"
	@touch $@

# each scan fault in tests/cases must be refused, by the tracer or in the simulator
scan-sim-bad: $(B)/eco/scc.odb
	@for fault in tests/cases/scan_*.fault; do \
	  name=$$(basename $$fault .fault); \
	  folder=$(B)/scan_bad/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if python3 scripts/scan_shift.py --fault $$fault $(B)/eco/scc.v $$folder > $$folder/trace.log; then \
	    timeout 600 $(SCAN_SIM) $$folder/bench.f > $$folder/sim.log 2>&1; \
	  fi; \
	  if grep -q "^FAIL" $$folder/trace.log || grep -qs "scan shift failed" $$folder/sim.log; then \
	    echo "scan_shift refused $$name"; \
	  else \
	    echo "scan_shift did not refuse $$name"; \
	    cat $$folder/trace.log; \
	    tail -5 $$folder/sim.log 2>/dev/null; \
	    exit 1; \
	  fi; \
	done

# four-state simulation after reset, on the RTL and then with each copy in tests/cases/xcheck_*.v in place of the
# RTL module of its name, which must fail
XCHECK_BENCH := $(MACROS:%=tb/macros/%.v) tb/cells/ICGx1_ASAP7_75t_R.v tb/scc_xcheck.sv
XCHECK_BAD ?= $(wildcard tests/cases/xcheck_*.v)
XCHECK_BUILD ?= build/xcheck
XCHECK_RTL_DIR ?= rtl

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@$(call XSIM,scc_xcheck,$(RTL) $(XCHECK_BENCH)) > $(XCHECK_BUILD)/design.log 2>&1; \
	status=$$?; tail -3 $(XCHECK_BUILD)/design.log; \
	if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(XCHECK_BUILD)/design.log; then \
	  echo "four-state check failed on the RTL, see $(XCHECK_BUILD)/design.log"; false; \
	fi
	@if [ -z "$(XCHECK_BAD)" ]; then echo "no bad input tests/cases/xcheck_*.v for the four-state check"; false; fi
	@result=0; for bad in $(XCHECK_BAD); do \
	  module=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $$bad); \
	  log=$(XCHECK_BUILD)/$$(basename $$bad .v).log; \
	  rtl=$$(echo $(RTL) | tr ' ' '\n' | grep -v "^$(XCHECK_RTL_DIR)/$$module\.v$$"); \
	  $(call XSIM,scc_xcheck,$$rtl $$bad $(XCHECK_BENCH)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "XCHECK FAIL" $$log; then \
	    echo "the four-state check refused $$bad: $$(grep -m1 '^ERROR' $$log)"; \
	  else \
	    echo "the four-state check did not refuse $$bad, see $$log"; result=1; \
	  fi; \
	done; exit $$result

# record latency from an engine register to the record queue and output latency from the output pass register to
# the port register, on the RTL of the three modules and then with each copy in tests/cases/latency_*.v in place of
# the module of its name, which must fail
LATENCY_BUILD ?= build/latency
LATENCY_RTL := rtl/scc_collect.v rtl/scc_record_queue.v rtl/scc_output.v
LATENCY_BAD := $(wildcard tests/cases/latency_*.v)

latency:
	@mkdir -p $(LATENCY_BUILD)
	@$(call XSIM,scc_latency,$(LATENCY_RTL) tb/scc_latency.sv) > $(LATENCY_BUILD)/design.log 2>&1; \
	status=$$?; grep -E "^(record|output) path|^LATENCY" $(LATENCY_BUILD)/design.log; \
	if [ $$status -ne 0 ] || ! grep -q "^LATENCY PASS" $(LATENCY_BUILD)/design.log; then \
	  echo "latency check failed on the RTL, see $(LATENCY_BUILD)/design.log"; false; \
	fi

latency-bad:
	@mkdir -p $(LATENCY_BUILD)
	@if [ -z "$(LATENCY_BAD)" ]; then echo "no bad input tests/cases/latency_*.v for the latency check"; false; fi
	@result=0; for bad in $(LATENCY_BAD); do \
	  module=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $$bad); \
	  log=$(LATENCY_BUILD)/$$(basename $$bad .v).log; \
	  rtl=$$(echo $(LATENCY_RTL) | tr ' ' '\n' | grep -v "^rtl/$$module\.v$$"); \
	  $(call XSIM,scc_latency,$$rtl $$bad tb/scc_latency.sv) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "LATENCY FAIL" $$log; then \
	    echo "the latency check refused $$bad: $$(grep -m1 '^LATENCY FAIL' $$log)"; \
	  else \
	    echo "the latency check did not refuse $$bad, see $$log"; result=1; \
	  fi; \
	done; exit $$result

picture: doc/images/scc_placed.png

doc/images/scc_placed.png: $(B)/place/scc.odb flow/picture.tcl
	PICTURE_DEF=$(B)/place/scc.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(B)/place/picture.log 2>&1

# the drop of the final database with bumps at twice the feed points' pitch, every other pad column and row, for the
# chip's bump plan; the ir check is expected to fail there, and only its figures are read
ir-bumps: $(B)/final/scc.gds scripts/sparse_bumps.py
	@mkdir -p build/signoff
	python3 scripts/sparse_bumps.py signoff/scc.toml 43.2 build/signoff/scc_bumps.toml
	-signoff run build/signoff/scc_bumps.toml --only power,ir -v --out build/signoff/ir_bumps > build/signoff/ir_bumps.log 2>&1
	@grep -E "drop/(VDD|VSS)" build/signoff/ir_bumps.log || (tail -20 build/signoff/ir_bumps.log; false)

# the whole sign-off of both configurations, release 1.1's final database and release 1.2's ECO, side by side, and
# the project's own checks on each database, outside CI. A check that misses is taken only where signoff/pending
# lists it under its key, as in CI.
signoff: $(B)/final/scc.gds views $(E)/final/scc.gds
	@$(MAKE) --no-print-directory eco-views
	@mkdir -p build/signoff
	$(SIGNOFF) --out build/signoff/full > build/signoff/full.log 2>&1 & base=$$!; \
	signoff run signoff/scc_eco.toml --out build/signoff/full_eco > build/signoff/full_eco.log 2>&1 & eco=$$!; \
	wait $$base; base_status=$$?; wait $$eco; eco_status=$$?; \
	tail -3 build/signoff/full.log; tail -3 build/signoff/full_eco.log; test $$base_status -eq 0 -a $$eco_status -eq 0
	$(MAKE) check check-outline check-route scan-sim xcheck
	$(MAKE) equiv
	$(call listed_miss,clock-check,clock_check,$(B)/clock/check.log)
	$(call listed_miss,bus-plan-check,bus_plan_check,$(B)/bus/check.log)
	$(MAKE) views-check
	$(MAKE) eco-check-outline eco-check-route eco-frozen-check eco-scan-sim eco-xcheck eco-bench-long
	$(MAKE) eco-equiv
	$(call listed_miss,eco-clock-check,clock_check,$(E)/clock/check.log)
	$(call listed_miss,eco-bus-plan-check,bus_plan_check,$(E)/bus/check.log)
	$(MAKE) eco-views-check

# what CI runs: the function checks of both configurations beside the flow through release 1.1's ECO stage and
# release 1.2's ECO through its post-route repair, then the route checks, equivalence, the early sign-off of the
# placed design, the placement checks and the project's own checks with their bad inputs
ci:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory -j2 -Otarget ci-function ci-flow
	$(MAKE) check-route
	$(MAKE) check-outline
	$(MAKE) equiv
	$(MAKE) equiv-bad
	$(SIGNOFF) --early $(B)/place/scc.$(LAYOUT_DATABASE) --out build/signoff/ci_early
	$(MAKE) check
	$(MAKE) check-bad
	$(MAKE) scan-sim
	$(MAKE) scan-sim-bad
	$(MAKE) xcheck
	$(MAKE) latency
	$(MAKE) latency-bad
	$(call listed_miss,clock-check,clock_check,$(B)/clock/check.log)
	$(MAKE) clock-check-bad
	$(MAKE) hold-classes-bad
	$(MAKE) bus-regions-check
	$(MAKE) bus-regions-check-bad
	$(MAKE) bus-plan-bad
	$(call listed_miss,bus-plan-check,bus_plan_check,$(B)/bus/check.log)
	$(MAKE) bus-plan-check-bad
	$(MAKE) listed-miss-bad
	$(MAKE) station-regions
	$(MAKE) station-regions-bad
	$(MAKE) wire-classes-bad
	$(MAKE) eco-compare-bad
	$(MAKE) eco-check-route
	$(MAKE) eco-frozen-check
	$(MAKE) eco-frozen-check-bad
	$(MAKE) eco-equiv
	$(MAKE) eco-scan-sim
	$(MAKE) eco-xcheck

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	signoff run signoff/scc_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_function

ci-flow:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-repair

clean:
	rm -rf $(B)

FORCE:
