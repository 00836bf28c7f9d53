# synthesis: gatesyn runs tools/synth.tcl with OUT_DIR SDC RTL..
SYNTHESIS = gatesyn --run-record $(B)/synth/run.json tools/synth.tcl

# layout: laypnr runs the OpenROAD scripts in flow/, one checkpoint a stage, with its own options from layout.tcl
LAYOUT = LAYOUT_OPTIONS=tools/layout.tcl laypnr -exit

# laypnr writes an .odb that openroad cannot read, so pictures and sign-off take the DEF
LAYOUT_DATABASE = def

# equivalence: gatesyn writes the RTL as a flat reference without the scan outputs, and eqcheck proves the
# routed netlist against it, guided by the stages that synthesis writes; eqcheck wants the real folder, with its
# inputs one folder below
EQUIV_LIBS = $(foreach vt,RVT LVT,$(foreach lib,SEQ_$(vt)_SS_nldm_220123.lib AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib)))

# the job reads the memories from their Liberty, not from the reference's .boxes file, because the stages name
# them too and a box module of the same name shadows the library cell
EQUIV_MACRO_LIBS = $(MACROS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib)
EQUIV_STAGES = $(B)/synth/stages

# the proof of run 4 took 35 s, and a netlist with one gate changed spent the whole budget and ended with exit 2
EQUIV_WALL = 600

EQUIV_SED = s|@LIBS@|$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),"$(lib)",)|; s|,\]|]|; s|@WALL@|$(EQUIV_WALL)|

EQUIV_REJOINED = s|@GOLDEN@|scc_rejoined.v|; s|@CANDIDATE@|scc.v|; s|@CLONED@|refuse|; s|@NAME@|rejoined|
EQUIV_FOLDED = s|@GOLDEN@|scc_folded.v|; s|@CANDIDATE@|scc_rejoined.v|; s|@CLONED@|allow|; s|@NAME@|folded|

# eqcheck takes a copy of a clock gate for a clone only where it reads the same nets as its gate, which repair has
# buffered apart, and assumes that clones power up alike, as they do from the clock's first low phase, before any
# rising edge. Two paired jobs therefore lead from the routed netlist (inputs/scc.v) through one whose copies read
# their gate's nets to one with the copies folded into buffers, which the main job proves against the reference.
define EQUIV
	gatesyn ref --top scc $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out \
	  -o $(1)/inputs/reference.v --findings $(1)/findings.txt $(RTL) $(MACROS:%=tb/macros/%.v) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; false)
	@test -f $(EQUIV_STAGES)/ladder.txt || (echo "equiv: synthesis wrote no stages into $(EQUIV_STAGES)"; false)
	cp -r $(EQUIV_STAGES) $(1)/inputs/stages
	sed -e '$(EQUIV_SED)' tools/equiv.yaml > $(1)/job.yaml
	sed -e '$(EQUIV_SED); $(EQUIV_REJOINED)' tools/equiv_paired.yaml > $(1)/job_rejoined.yaml
	sed -e '$(EQUIV_SED); $(EQUIV_FOLDED)' tools/equiv_paired.yaml > $(1)/job_folded.yaml
	cd "$$(realpath $(1))" && for job in rejoined folded; do \
	  eqcheck --config job_$$job.yaml > eqcheck_$$job.log 2>&1 || { status=$$?; tail -5 eqcheck_$$job.log; exit $$status; }; \
	  grep -h "Verdict:" eqcheck_$$job.log; \
	done
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
	touch $(1)/passed
endef

# the ECO's proof: the two paired jobs as above, a third that pairs the folded netlist register by register with the
# patched synthesis (inputs/synth.v), and the main job on that synthesis, which its own stages guide. The ECO's gates
# keep release 1.1's names beside the patched synthesis's, so the stages cannot guide a job on the routed netlist.
EQUIV_SYNTH = s|@GOLDEN@|synth.v|; s|@CANDIDATE@|scc_folded.v|; s|@CLONED@|refuse|; s|@NAME@|synth|

define EQUIV_ECO
	gatesyn ref --top scc $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out \
	  -o $(1)/inputs/reference.v --findings $(1)/findings.txt $(RTL) $(MACROS:%=tb/macros/%.v) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; false)
	@test -f $(EQUIV_STAGES)/ladder.txt || (echo "equiv: synthesis wrote no stages into $(EQUIV_STAGES)"; false)
	cp -r $(EQUIV_STAGES) $(1)/inputs/stages
	sed -e '$(EQUIV_SED); s|scc_folded.v|synth.v|' tools/equiv.yaml > $(1)/job.yaml
	sed -e '$(EQUIV_SED); $(EQUIV_REJOINED)' tools/equiv_paired.yaml > $(1)/job_rejoined.yaml
	sed -e '$(EQUIV_SED); $(EQUIV_FOLDED)' tools/equiv_paired.yaml > $(1)/job_folded.yaml
	sed -e '$(EQUIV_SED); $(EQUIV_SYNTH)' tools/equiv_paired.yaml > $(1)/job_synth.yaml
	cd "$$(realpath $(1))" && for job in rejoined folded synth; do \
	  eqcheck --config job_$$job.yaml > eqcheck_$$job.log 2>&1 || { status=$$?; tail -5 eqcheck_$$job.log; exit $$status; }; \
	  grep -h "Verdict:" eqcheck_$$job.log; \
	done
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
	touch $(1)/passed
endef

# bad input: the first paired job on FOLDER/inputs, which hold a planted fault, must end with exit 1 and name GATE
# among the points that differ; NAME is the case
define EQUIV_BAD
	sed -e '$(EQUIV_SED); $(EQUIV_REJOINED)' tools/equiv_paired.yaml > $(1)/job_rejoined.yaml
	@cd "$$(realpath $(1))" && { eqcheck --config job_rejoined.yaml > eqcheck_rejoined.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" eqcheck_rejoined.log \
	  && grep "diagnosis: points that differ" eqcheck_rejoined.log | grep -qF " $(2):"; then \
	  echo "equivalence refused $(3): $(2) differs"; \
	else \
	  tail -5 eqcheck_rejoined.log; \
	  echo "equivalence did not refuse $(3) at $(2), exit $$status, see $(1)/eqcheck_rejoined.log"; exit 1; \
	fi; }
endef

# four-state simulation: poppy compiles and runs TOP from FILES in one step, with every register and memory starting
# at X, and exits 1 on $fatal
XSIM = poppy sim --threads 2 --build-threads 2 --top $(1) $(2)

# scan shift: poppy runs the bench of scripts/scan_shift.py from X and without timing; the bench's file list
# comes last
SCAN_SIM = poppy sim --top scc_scan_tb -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 -f
