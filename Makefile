export FLOW_HOME ?= /opt/orfs/flow

B := build/scc
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/scc_func.sdc constraints/scc_shift.sdc
SETTINGS := flow/settings.tcl $(SDC)

include tools/tools.mk

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
SIGNOFF = signoff run signoff/scc.toml

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place early check check-bad picture clean FORCE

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

# layout stages, each from the checkpoint before it
floorplan: $(B)/floorplan/scc.odb
pdn: $(B)/pdn/scc.odb
scan_swap: $(B)/scan_swap/scc.odb
global_place: $(B)/global_place/scc.odb
scan_stitch: $(B)/scan_stitch/scc.odb
place: $(B)/place/scc.odb

$(B)/floorplan/inputs.sha: $(B)/synth/scc.v flow/floorplan.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/pdn/inputs.sha: $(B)/floorplan/scc.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/scan_swap/inputs.sha: $(B)/pdn/scc.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/global_place/inputs.sha: $(B)/scan_swap/scc.odb flow/place.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/scan_stitch/inputs.sha: $(B)/global_place/scc.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(stamp)
$(B)/place/inputs.sha: $(B)/scan_stitch/scc.odb flow/detail_place.tcl $(SETTINGS) FORCE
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

# constraints and taps in every mode and corner, on the placed design
early: $(B)/place/scc.odb
	$(SIGNOFF) --early $(B)/place/scc.$(LAYOUT_DATABASE) --out build/signoff/scc.early

# placement, floorplan and scan targets, and the SLVT share
check: $(B)/place/scc.odb
	python3 scripts/check_placement.py $(B)/place/scc.def
	python3 scripts/slvt_share.py $(B)/place/scc.def

# both checks must refuse a bad input
check-bad:
	@python3 scripts/check_placement.py tests/cases/notch_pin.def > build/check_bad.log; \
	status=$$?; cat build/check_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL pins on notch edges" build/check_bad.log; then \
	  echo "check_placement refused the pin on the notch edge"; \
	else \
	  echo "check_placement did not refuse the pin on the notch edge"; false; \
	fi
	@if python3 scripts/slvt_share.py tests/cases/slvt_heavy.v; then \
	  echo "slvt_share passed a netlist of half SLVT cells"; false; \
	else \
	  echo "slvt_share refused the netlist of half SLVT cells"; \
	fi

picture: doc/images/scc_placed.png

doc/images/scc_placed.png: $(B)/place/scc.odb flow/picture.tcl
	PICTURE_DEF=$(B)/place/scc.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(B)/place/picture.log 2>&1

clean:
	rm -rf $(B)

FORCE:
