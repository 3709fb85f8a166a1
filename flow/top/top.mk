TOP_SDC = constraints/pfd_top.flow.sdc
TOP_COMMON = flow/top/setup.tcl
# PARTITION VIEWS FOR THE TOP
# The top is built on the partition's final views (routed abstract, Liberty per corner). CI stops at
# placement and builds it on the placed partition's early abstract instead: TOP_PART_VIEWS=placed.
# The stamps hold the views' content, so a switch rebuilds the top from its floorplan.
TOP_PART_VIEWS ?= final
ifeq ($(TOP_PART_VIEWS),final)
PART_LEF = $(PART)/pfd_part.lef
PART_LIB = $(PART)/pfd_part_SS.lib
PART_TIMING = $(PART)/pfd_part_SS.lib $(PART)/pfd_part_FF.lib
else ifeq ($(TOP_PART_VIEWS),placed)
PART_LEF = $(PART)/pfd_part.placed.lef
PART_LIB = $(PART)/pfd_part.placed.ss.lib
PART_TIMING = $(PART_LIB)
else
$(error TOP_PART_VIEWS is final or placed, not $(TOP_PART_VIEWS))
endif
TOP_RUN = OUT_DIR=$(TOP) PART_DIR=$(PART) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) SDC_FILE=$(TOP_SDC) \
  QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD)
CHECK_FLOORPLAN = $(OPENROAD) -python -no_init -exit scripts/check_floorplan.py

.PHONY: part-abstract top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-picture \
	check-floorplan check-floorplan-part check-floorplan-selftest

# PARTITION VIEWS
part-abstract: $(PART)/pfd_part.placed.lef

$(PART)/abstract.inputs: $(PART)/3_place.odb $(PART_SDC) flow/top/part_abstract.tcl $(TOP_COMMON)
$(PART)/pfd_part.placed.lef $(PART)/pfd_part.placed.ss.lib &: $(PART)/abstract.inputs
	@mkdir -p $(PART)/logs
	OUT_DIR=$(PART) PART_DIR=$(PART) PART_LEF=$(PART)/pfd_part.placed.lef PART_LIB=$(PART)/pfd_part.placed.ss.lib \
	  SDC_FILE=$(PART_SDC) $(RUN_OPENROAD) -log $(PART)/logs/abstract.log flow/top/part_abstract.tcl

# TOP
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-place: $(TOP)/3_place.odb

$(TOP)/floorplan.inputs: $(TOP)/1_synth.v $(PART_LEF) $(PART_TIMING) $(PART)/3_place.odb flow/top/floorplan.tcl $(TOP_COMMON)
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.inputs
	@mkdir -p $(TOP)/logs
	$(TOP_RUN) -log $(TOP)/logs/2_1_floorplan.log flow/top/floorplan.tcl

$(TOP)/pdn.inputs: $(TOP)/2_1_floorplan.odb $(PART_TIMING) $(TOP_SDC) signoff/pfd_top.limits.toml flow/top/pdn.tcl $(TOP_COMMON)
$(TOP)/2_2_pdn.odb $(TOP)/bumps.toml &: $(TOP)/pdn.inputs
	$(TOP_RUN) -log $(TOP)/logs/2_2_pdn.log flow/top/pdn.tcl

$(TOP)/place.inputs: $(TOP)/2_2_pdn.odb $(PART_TIMING) $(PART)/scan_chains.tsv $(TOP_SDC) signoff/pfd_top.limits.toml \
  flow/top/place.tcl flow/top/scan.tcl flow/part/scan.tcl $(TOP_COMMON)
$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(TOP_RUN) -log $(TOP)/logs/3_place.log flow/top/place.tcl

# CLOCK TREE, ROUTING AND FINISHING
TOP_STAGE = $(PART_TIMING) $(TOP_SDC) flow/top/corners.tcl flow/top/clocks.tcl flow/top/scan.tcl \
  flow/part/scan.tcl flow/part/checks.tcl flow/part/reports.tcl $(TOP_COMMON)
TOP_STAGE_RUN = PART_VIEWS=$(TOP_PART_VIEWS) ROUTE_THREADS=$(ROUTE_THREADS) $(TOP_RUN)

top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.gds

$(TOP)/cts.inputs: $(TOP)/3_place.odb flow/top/cts.tcl $(TOP_STAGE)
$(TOP)/4_cts.odb: $(TOP)/cts.inputs
	$(TOP_STAGE_RUN) -log $(TOP)/logs/4_cts.log flow/top/cts.tcl

top-grt: $(TOP)/5_1_grt.odb

$(TOP)/grt.inputs: $(TOP)/4_cts.odb flow/top/grt.tcl $(TOP_STAGE)
$(TOP)/5_1_grt.odb: $(TOP)/grt.inputs
	$(TOP_STAGE_RUN) -log $(TOP)/logs/5_1_grt.log flow/top/grt.tcl

# Global routing runs on THREADS and detailed routing on ROUTE_THREADS.
$(TOP)/route.inputs: $(TOP)/5_1_grt.odb flow/top/route.tcl flow/part/checks.tcl flow/part/route_mend.tcl $(TOP_COMMON)
$(TOP)/5_route.odb: $(TOP)/route.inputs
	$(TOP_STAGE_RUN) -log $(TOP)/logs/5_route.log flow/top/route.tcl

# The ECO repairs slew, capacitance, setup and hold on the extracted routed top and routes again
# only the nets that it changed.
top-eco: $(TOP)/5_2_eco.odb

$(TOP)/extract.inputs: $(TOP)/5_route.odb flow/top/extract.tcl $(TOP_COMMON)
$(TOP)/5_route.spef: $(TOP)/extract.inputs
	$(TOP_RUN) -log $(TOP)/logs/5_route_extract.log flow/top/extract.tcl

$(TOP)/eco.inputs: $(TOP)/5_route.odb $(TOP)/5_route.spef flow/top/eco.tcl flow/part/eco_nets.tcl scripts/rerouted_nets.py $(TOP_STAGE)
$(TOP)/5_2_eco.odb: $(TOP)/eco.inputs
	$(call eco_attempts,$(TOP),$(TOP_STAGE_RUN),flow/top/eco.tcl)
	$(REROUTED_NETS) $(TOP)/5_route.odb $(TOP)/5_2_eco.odb > $(TOP)/logs/5_2_eco_rerouted.log && cat $(TOP)/logs/5_2_eco_rerouted.log

$(TOP)/final.inputs: $(TOP)/5_2_eco.odb flow/top/finish.tcl $(TOP_STAGE)
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/final.inputs
	$(TOP_STAGE_RUN) -log $(TOP)/logs/6_final.log flow/top/finish.tcl

# The partitions are filled in from their own GDS.
$(TOP)/gds.inputs: $(TOP)/6_final.def $(PART)/6_final.gds $(PART)/pfd_part.lef flow/top/stream.py
$(TOP)/6_final.gds: $(TOP)/gds.inputs
	$(KLAYOUT) -zz -r flow/top/stream.py -rd platform=$(PLATFORM_DIR) -rd top=pfd_top \
	  -rd def_file=$(TOP)/6_final.def -rd part_lef=$(PART)/pfd_part.lef -rd part_gds=$(PART)/6_final.gds \
	  -rd gds_file=$@ > $(TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_final_gds.log; exit 1; }

# PICTURE OF THE ROUTED TOP
# The README's picture is a copy of this one.
top-picture: $(TOP)/6_final.png

$(TOP)/6_final.png: $(TOP)/6_final.odb flow/top/picture.tcl
	$(TOP_RUN) -log $(TOP)/logs/6_final_picture.log flow/top/picture.tcl

# FLOORPLAN CHECK
# A database that is missing fails the check, so nothing here builds one.
check-floorplan-part:
	$(CHECK_FLOORPLAN) --part-floorplan $(PART)/2_1_floorplan.odb --part $(PART)/3_place.odb

check-floorplan:
	$(CHECK_FLOORPLAN) --part-floorplan $(PART)/2_1_floorplan.odb --part $(PART)/3_place.odb \
	  --top $(TOP)/3_place.odb $(if $(TOP_CHAINS_STITCHED),--require-top-chains)

# A copy of the placed top with one SRAM turned R90 must fail on orientation.
check-floorplan-selftest: $(TOP)/3_place.odb
	@mkdir -p $(TOP)/selftest
	TURN_INPUT=$(TOP)/3_place.odb TURN_OUTPUT=$(TOP)/selftest/3_place_r90.odb \
	  $(RUN_OPENROAD) -log $(TOP)/selftest/turn_macro.log flow/top/turn_macro.tcl
	@if $(CHECK_FLOORPLAN) --part-floorplan $(PART)/2_1_floorplan.odb --part $(PART)/3_place.odb \
	  --top $(TOP)/selftest/3_place_r90.odb > $(TOP)/selftest/check.log 2>&1; then \
	  cat $(TOP)/selftest/check.log; echo "check-floorplan-selftest: the turned SRAM passed"; exit 1; \
	fi
	@grep -E '^FAIL top macro orientation: .* turned R90' $(TOP)/selftest/check.log || \
	  { cat $(TOP)/selftest/check.log; echo "check-floorplan-selftest: failed for another reason"; exit 1; }
	@echo "check-floorplan-selftest: the check failed on the turned SRAM, as it must"
