THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
STAMP := flow/stamp.sh

PART_JSON ?= designs/pfd_part.json
TOP_JSON ?= designs/pfd_top.json
PART := $(BUILD)/pfd_part
TOP := $(BUILD)/pfd_top

export THREADS PLATFORM_DIR PYTHON_EXE

.PHONY: all part top part-synth part-floorplan part-pdn part-place part-report part-cts part-route part-eco part-final \
	part-views top-synth clean-part clean-top FORCE
.DELETE_ON_ERROR:

all: part top
part: part-report
top: top-synth

# STAMPS
# A stamp holds the sha256 of a stage's inputs and is rewritten only when they change,
# so a stage reruns on a change of content and never on a date alone.
%.inputs: FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

RUN_OPENROAD = $(OPENROAD) -no_init -threads $(THREADS) -exit

# The RTL list of a design JSON, with the behavioural clock gate replaced as synthesis does.
LIST_FILES = import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))
design_files = $(subst rtl/common/pfd_clock_gate.sv,flow/cells/pfd_clock_gate.v,\
  $(shell $(PYTHON_EXE) -c '$(LIST_FILES)' $(1) 2>/dev/null))

# The part of a design JSON that synthesis reads (top and file list), rewritten only when it changes,
# so that an edit of the bench's entries does not start the flow again.
%.design: FORCE
	@mkdir -p $(@D)
	@$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"]); print("\n".join(d["files"]))' \
	  $(DESIGN_JSON) > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@; }

# PARTITION
PART_SOURCES = $(call design_files,$(PART_JSON))
PART_SDC = constraints/pfd_part.flow.sdc
PART_COMMON = flow/part/setup.tcl $(PART_SDC)
PART_CORNERS = flow/part/corners.tcl flow/part/reports.tcl
PART_VIEWS = $(foreach corner,SS TT FF,$(PART)/pfd_part_$(corner).lib) $(PART)/pfd_part.v $(PART)/pfd_part.lef
ROUTE_THREADS ?= 8

part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_1_floorplan.odb
part-pdn: $(PART)/2_2_pdn.odb
part-place: $(PART)/3_place.odb
part-report: $(PART)/3_place.timing.rpt
part-cts: $(PART)/4_cts.odb
part-route: $(PART)/5_route.odb
part-eco: $(PART)/5_2_eco.odb
part-final: $(PART)/6_final.gds
part-views: $(PART_VIEWS)

$(PART)/synth.design: DESIGN_JSON = $(PART_JSON)
$(PART)/synth.inputs: $(PART)/synth.design $(PART_SOURCES) flow/synth.tcl
$(PART)/1_synth.v: $(PART)/synth.inputs
	@mkdir -p $(PART)/logs
	LEVEL=pfd_part OUT_DIR=$(PART) DESIGN_JSON=$(PART_JSON) \
	  $(YOSYS) -q -l $(PART)/logs/1_synth.log -c flow/synth.tcl

$(PART)/floorplan.inputs: $(PART)/1_synth.v flow/part/floorplan.tcl $(PART_COMMON)
$(PART)/2_1_floorplan.odb: $(PART)/floorplan.inputs
	OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN_OPENROAD) -log $(PART)/logs/2_1_floorplan.log flow/part/floorplan.tcl

$(PART)/pdn.inputs: $(PART)/2_1_floorplan.odb flow/part/pdn.tcl $(PART_COMMON)
$(PART)/2_2_pdn.odb: $(PART)/pdn.inputs
	OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN_OPENROAD) -log $(PART)/logs/2_2_pdn.log flow/part/pdn.tcl

$(PART)/place.inputs: $(PART)/2_2_pdn.odb flow/part/place.tcl flow/part/scan.tcl flow/part/checks.tcl $(PART_COMMON)
# Placement stitches the scan chains and writes their order, which the top's scan stitching reads.
$(PART)/3_place.odb $(PART)/scan_chains.tsv $(PART)/scan_chains.global.tsv &: $(PART)/place.inputs
	OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN_OPENROAD) -log $(PART)/logs/3_place.log flow/part/place.tcl

$(PART)/report.inputs: $(PART)/3_place.odb flow/part/report.tcl $(PART_COMMON)
$(PART)/3_place.timing.rpt: $(PART)/report.inputs
	QT_QPA_PLATFORM=offscreen OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) STAGE=3_place \
	  $(RUN_OPENROAD) -log $(PART)/logs/3_place.report.log flow/part/report.tcl

$(PART)/cts.inputs: $(PART)/3_place.odb flow/part/cts.tcl flow/part/checks.tcl $(PART_CORNERS) $(PART_COMMON)
$(PART)/4_cts.odb $(PART)/clock_latency.txt &: $(PART)/cts.inputs
	OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN_OPENROAD) -log $(PART)/logs/4_cts.log flow/part/cts.tcl

# Detailed routing takes its own thread count, which no earlier stage inherits.
$(PART)/route.inputs: $(PART)/4_cts.odb flow/part/route.tcl flow/part/checks.tcl flow/part/route_mend.tcl $(PART_CORNERS) $(PART_COMMON)
# A THREADS given on make's command line outranks a target's own value, so the thread count is set here.
$(PART)/5_route.odb: $(PART)/route.inputs
	THREADS=$(ROUTE_THREADS) OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) \
	  $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit -log $(PART)/logs/5_route.log flow/part/route.tcl

# The ECO repairs slew, capacitance, setup and hold on the extracted routed block and routes again
# only the nets that it changed.
$(PART)/extract.inputs: $(PART)/5_route.odb flow/part/extract.tcl $(PART_CORNERS) $(PART_COMMON)
$(PART)/5_route.spef: $(PART)/extract.inputs
	OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN_OPENROAD) -log $(PART)/logs/5_route_extract.log flow/part/extract.tcl

# The nets whose wires the ECO changed, shape by shape.
REROUTED_NETS = $(OPENROAD) -python -no_init -exit scripts/rerouted_nets.py

# ECO ATTEMPTS
# An ECO whose routing stops on a pin without access point writes the cell to LEVEL/5_2_eco.access and
# fails. It then runs again in a new session, up to five times, as long as each attempt adds a cell.
# $(1) level folder, $(2) OpenROAD command with its environment, $(3) script.
define eco_attempts
rm -f $(1)/5_2_eco.access; \
for attempt in 1 2 3 4 5; do \
  cells=$$(cat $(1)/5_2_eco.access 2>/dev/null | wc -l); \
  $(2) -log $(1)/logs/5_2_eco.log $(3) && break; \
  test $$attempt -lt 5 && test $$(cat $(1)/5_2_eco.access 2>/dev/null | wc -l) -gt $$cells || exit 1; \
  mv $(1)/logs/5_2_eco.log $(1)/logs/5_2_eco_attempt$$attempt.log; \
done
endef

$(PART)/eco.inputs: $(PART)/5_route.odb $(PART)/5_route.spef flow/part/eco.tcl flow/part/eco_nets.tcl flow/part/checks.tcl scripts/rerouted_nets.py \
  $(PART_CORNERS) $(PART_COMMON)
$(PART)/5_2_eco.odb: $(PART)/eco.inputs
	$(call eco_attempts,$(PART),THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN_OPENROAD),flow/part/eco.tcl)
	$(REROUTED_NETS) $(PART)/5_route.odb $(PART)/5_2_eco.odb > $(PART)/logs/5_2_eco_rerouted.log && cat $(PART)/logs/5_2_eco_rerouted.log

$(PART)/final.inputs: $(PART)/5_2_eco.odb flow/part/finish.tcl flow/part/checks.tcl $(PART_CORNERS) $(PART_COMMON)
$(PART)/6_final.odb $(PART)/6_final.def $(PART)/6_final.v $(PART)/6_final.spef &: $(PART)/final.inputs
	OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN_OPENROAD) -log $(PART)/logs/6_final.log flow/part/finish.tcl

$(PART)/gds.inputs: $(PART)/6_final.def flow/part/stream.py
$(PART)/6_final.gds: $(PART)/gds.inputs
	$(KLAYOUT) -zz -r flow/part/stream.py -rd platform=$(PLATFORM_DIR) -rd top=pfd_part \
	  -rd def_file=$(PART)/6_final.def -rd gds_file=$@ > $(PART)/logs/6_final_gds.log 2>&1 || \
	  { tail -20 $(PART)/logs/6_final_gds.log; exit 1; }

# Each timing view is written in a session that loads only its own corner. The SS session also writes
# the netlist and the abstract (pfd_part.lef).
$(PART)/views.inputs: $(PART)/6_final.odb $(PART)/6_final.spef flow/part/views.tcl flow/part/corners.tcl $(PART_COMMON)
$(PART_VIEWS) &: $(PART)/views.inputs
	for corner in SS TT FF; do \
	  CORNER=$$corner OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) \
	    $(RUN_OPENROAD) -log $(PART)/logs/views_$$corner.log flow/part/views.tcl || exit 1; \
	done

# PICTURES OF THE ROUTED LEVELS
# doc/ holds copies of both, written by make doc-pictures.
.PHONY: part-picture doc-pictures
part-picture: $(PART)/6_final.png

$(PART)/6_final.png: $(PART)/6_final.odb flow/part/picture.tcl
	OUT_DIR=$(PART) SDC_FILE=$(PART_SDC) QT_QPA_PLATFORM=offscreen \
	  $(RUN_OPENROAD) -log $(PART)/logs/6_final_picture.log flow/part/picture.tcl

doc-pictures: $(PART)/6_final.png $(TOP)/6_final.png
	cp $(PART)/6_final.png doc/pfd_part_routed.png
	cp $(TOP)/6_final.png doc/pfd_top_routed.png

clean-part:
	rm -rf $(PART)

# TOP
TOP_SOURCES = $(call design_files,$(TOP_JSON))

top-synth: $(TOP)/1_synth.v

$(TOP)/synth.design: DESIGN_JSON = $(TOP_JSON)
$(TOP)/synth.inputs: $(TOP)/synth.design $(TOP_SOURCES) flow/synth.tcl
$(TOP)/1_synth.v: $(TOP)/synth.inputs
	@mkdir -p $(TOP)/logs
	LEVEL=pfd_top OUT_DIR=$(TOP) DESIGN_JSON=$(TOP_JSON) \
	  $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/synth.tcl

clean-top:
	rm -rf $(TOP)

# The top's floorplan, placement and later stages.
-include flow/top/top.mk

# The project's own sign-off checks.
-include scripts/checks.mk
-include flow/handoff.mk

# SIGN-OFF
# Both levels to GDS, the sign-off command on each and the project's own checks, with independent
# work side by side: the top's synthesis beside the partition's flow, the partition's two sign-off
# runs beside the top's flow, and the top's two runs beside the own checks. The top's runs wait for
# the partition's, since its check of levels needs the partition's pass and its memory-test run the
# partition's memory-test power. Every step keeps its own thread count (THREADS, ROUTE_THREADS and the
# -j of each run), so results repeat, and at most 14 threads run at once. Each sign-off run and the
# checks run even when another fails, and the target fails at the end if any did.
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS goes to the two full sign-off runs: SIGNOFF_FLAGS=--record writes their figures to
# runs/signoff.csv, after a change that moves them, instead of comparing them with it.
SIGNOFF_FLAGS ?=
SIGNOFF_RC = $(addprefix $(BUILD)/signoff/,pfd_part.rc pfd_part_bist.rc pfd_top.rc pfd_top_bist.rc) $(BUILD)/checks.rc
.PHONY: signoff views signoff-steps signoff-part signoff-part-bist signoff-top signoff-top-bist signoff-checks
views: part-views part-final top-final

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_RC)
	-$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@fail=0; for rc in $(SIGNOFF_RC); do \
	  test -f $$rc || { echo "signoff: $$rc is missing, its step did not run"; fail=1; continue; }; \
	  test "$$(cat $$rc)" = 0 || { echo "signoff: $$rc is $$(cat $$rc)"; fail=1; }; done; exit $$fail

signoff-steps: signoff-part signoff-part-bist signoff-top signoff-top-bist signoff-checks

signoff-part: part-views part-final
	-signoff run signoff/pfd_part.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfd_part; echo $$? > $(BUILD)/signoff/pfd_part.rc

signoff-part-bist: part-views part-final
	-signoff run signoff/pfd_part_bist.toml -j 2 --only power,ir,lvs --out $(BUILD)/signoff/pfd_part_bist; \
	  echo $$? > $(BUILD)/signoff/pfd_part_bist.rc

signoff-top: top-final signoff-part
	-signoff run signoff/pfd_top.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfd_top; echo $$? > $(BUILD)/signoff/pfd_top.rc

signoff-top-bist: top-final signoff-part-bist
	-signoff run signoff/pfd_top_bist.toml -j 2 -D part_run=pfd_part_bist --only power,ir \
	  --out $(BUILD)/signoff/pfd_top_bist; echo $$? > $(BUILD)/signoff/pfd_top_bist.rc

signoff-checks: part-views part-final top-final
	-$(MAKE) --no-print-directory checks; echo $$? > $(BUILD)/checks.rc
