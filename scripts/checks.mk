# OWN SIGN-OFF CHECKS
# The checks read the final databases and netlists by default. CHECK_STAGE=3_place (or 4_cts, 5_route)
# runs them on an earlier database, with netlists written from it, and CHECK_STAGE=1_synth on the
# synthesized netlists. Inputs are never built here: a missing one fails its check.
CHECK_STAGE ?= 6_final
CHECKS_OUT ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_DIR := $(CHECKS_OUT)/$(CHECK_STAGE)
RUN_PYTHON_ODB = timeout 900 $(OPENROAD) -python -no_init -exit

PART_DB ?= $(PART)/$(CHECK_STAGE).odb
TOP_DB ?= $(TOP)/$(CHECK_STAGE).odb
PART_FLOORPLAN_DB ?= $(PART)/2_1_floorplan.odb
PART_ORDER ?= $(PART)/scan_chains.tsv
TOP_ORDER ?= $(TOP)/scan_chains.tsv
PART_SPEF ?= $(PART)/6_final.spef
TOP_SPEF ?= $(TOP)/6_final.spef
MACRO_MODELS = macros/fakeram_256x64.sv macros/fakeram_256x128.sv macros/fakeram7_128x64.sv

ifeq ($(CHECK_STAGE),6_final)
PART_NETLIST ?= $(PART)/6_final.v
TOP_NETLIST ?= $(TOP)/6_final.v
NETLISTS =
else ifeq ($(CHECK_STAGE),1_synth)
PART_NETLIST ?= $(PART)/1_synth.v
TOP_NETLIST ?= $(TOP)/1_synth.v
NETLISTS =
else
PART_NETLIST ?= $(CHECK_DIR)/pfd_part.v
TOP_NETLIST ?= $(CHECK_DIR)/pfd_top.v
NETLISTS = $(PART_NETLIST) $(TOP_NETLIST)
endif

CHECK_TARGETS = check-scan-flush check-scan-capture check-bist-sim check-reset-x check-flat-timing check-skew \
	check-slvt check-hold-buffers check-utilization check-chains check-scan-wirelength check-well-taps \
	check-tap-set check-memtest-set check-atpg check-test-coverage check-patterns check-planted
SELFTEST_TARGETS = $(addsuffix -selftest,$(CHECK_TARGETS))

.PHONY: checks checks-selftest $(CHECK_TARGETS) $(SELFTEST_TARGETS) check-tap-sim check-tap-sim-selftest

# Every check runs, and the target fails at the end if any of them failed.
checks:
	$(MAKE) --no-print-directory -k $(CHECK_TARGETS)

checks-selftest:
	$(MAKE) --no-print-directory -k $(SELFTEST_TARGETS)

# NETLISTS OF AN EARLIER STAGE
# Written afresh on every run. The database is no prerequisite, so that no check starts the flow.
WRITE_NETLIST = mkdir -p $(@D); test -f $(SOURCE_DB) || { echo "FAIL netlist: $(SOURCE_DB) is missing"; exit 1; }; \
	ODB=$(SOURCE_DB) NETLIST=$@ $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $@.log 2>&1 || \
	{ echo "FAIL netlist: cannot write $@ from $(SOURCE_DB)"; exit 1; }

$(CHECK_DIR)/pfd_part.v: SOURCE_DB = $(PART_DB)
$(CHECK_DIR)/pfd_part.v: FORCE
	@$(WRITE_NETLIST)

$(CHECK_DIR)/pfd_top.v: SOURCE_DB = $(TOP_DB)
$(CHECK_DIR)/pfd_top.v: FORCE
	@$(WRITE_NETLIST)

# SIMULATIONS
check-scan-flush: $(NETLISTS)
	@status=0; \
	$(PYTHON_EXE) scripts/scan_flush.py --top pfd_part --netlist $(PART_NETLIST) --chains $(PART_ORDER) \
	  --chain-count 10 $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(CHECK_DIR)/scan_flush_part || status=1; \
	$(PYTHON_EXE) scripts/scan_flush.py --top pfd_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) \
	  --chains $(TOP_ORDER) --part-chains $(PART_ORDER) --chain-count 40 \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(CHECK_DIR)/scan_flush_top || status=1; \
	exit $$status

# The captured bits are compared with the synthesized netlists, which hold the same registers unstitched.
PART_REFERENCE ?= $(PART)/1_synth.v
TOP_REFERENCE ?= $(TOP)/1_synth.v

check-scan-capture: $(NETLISTS)
	@status=0; \
	$(PYTHON_EXE) scripts/scan_capture.py --top pfd_part --netlist $(PART_NETLIST) --reference $(PART_REFERENCE) \
	  --chains $(PART_ORDER) --chain-count 10 $(addprefix --macro-model ,$(MACRO_MODELS)) \
	  --out $(CHECK_DIR)/scan_capture_part || status=1; \
	$(PYTHON_EXE) scripts/scan_capture.py --top pfd_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) \
	  --reference $(TOP_REFERENCE) --reference $(PART_REFERENCE) --chains $(TOP_ORDER) --part-chains $(PART_ORDER) \
	  --chain-count 40 $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(CHECK_DIR)/scan_capture_top || status=1; \
	exit $$status

check-bist-sim: $(NETLISTS)
	$(PYTHON_EXE) scripts/bist_sim.py --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(CHECK_DIR)/bist_sim

check-reset-x: $(NETLISTS)
	$(PYTHON_EXE) scripts/reset_x.py --top pfd_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(CHECK_DIR)/reset_x

# FLAT TIMING
FLAT_STA = env OUT=$(CHECK_DIR)/flat_sta THREADS=$(CHECK_THREADS) TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) \
	TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF) bash scripts/flat_sta.sh

check-flat-timing: $(NETLISTS)
	$(FLAT_STA) timing

check-skew: $(NETLISTS)
	$(FLAT_STA) skew

# DATABASES
check-slvt:
	$(RUN_PYTHON_ODB) scripts/check_cells.py slvt --part $(PART_DB) --top $(TOP_DB)

check-hold-buffers:
	$(RUN_PYTHON_ODB) scripts/check_cells.py hold-buffers --part $(PART_DB) --top $(TOP_DB)

check-utilization:
	$(RUN_PYTHON_ODB) scripts/check_cells.py utilization --part $(PART_DB) --part-floorplan $(PART_FLOORPLAN_DB)

check-chains:
	$(RUN_PYTHON_ODB) scripts/check_chains.py chains --part $(PART_DB) --top $(TOP_DB) \
	  --part-order $(PART_ORDER) --top-order $(TOP_ORDER)

check-scan-wirelength:
	$(RUN_PYTHON_ODB) scripts/check_chains.py wirelength --part $(PART_DB) --top $(TOP_DB)

# WELLS
# Only 6_final has a GDS, so at an earlier CHECK_STAGE this check fails on the missing file.
PART_GDS ?= $(PART)/$(CHECK_STAGE).gds
TOP_GDS ?= $(TOP)/$(CHECK_STAGE).gds
RUN_WELL_TAPS = timeout 900 $(PYTHON_EXE) scripts/well_taps.py

# A run killed by the time-out prints no verdict of its own, so it gets its FAIL line here.
WELL_TAPS = log=$(CHECK_DIR)/well_taps_$(1).log; $(RUN_WELL_TAPS) --gds $(2) --top $(1) > $$log 2>&1; rc=$$?; \
	cat $$log; test $$rc = 0 || { status=1; grep -q '^FAIL' $$log || echo "FAIL well-taps $(1): exit $$rc, see $$log"; }

check-well-taps:
	@mkdir -p $(CHECK_DIR); status=0; \
	$(call WELL_TAPS,pfd_part,$(PART_GDS)); \
	$(call WELL_TAPS,pfd_top,$(TOP_GDS)); \
	exit $$status

# PRODUCTION TEST
# The TAP set and the memory test credit their faults to the ATPG's fault list, so they run first. The
# ATPG keeps one thread count, because its patterns repeat exactly only at a fixed count.
ATPG_DIR = $(CHECK_DIR)/atpg
ATPG_THREADS ?= 4
ATPG_SEED ?= 1
ATPG_BIN = $(BUILD)/atpg/pfd_atpg
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# A run that crashes or is killed prints no verdict of its own, so it gets its FAIL line here.
TEST_SET = log=$(CHECK_DIR)/$(1).log; { $(2); } > $$log 2>&1; rc=$$?; cat $$log; \
	test $$rc = 0 || { grep -q '^FAIL' $$log || echo "FAIL $(1): exit $$rc, see $$log"; exit 1; }

$(ATPG_BIN): $(wildcard atpg/src/*.cpp atpg/src/*.h) atpg/Makefile
	$(MAKE) --no-print-directory -C atpg BUILD=$(abspath $(BUILD))

# The TAP set loads the memory-test status registers through the chains, which the synthesized
# netlists do not have.
TAP_SCAN_LOAD = $(if $(filter 1_synth,$(CHECK_STAGE)),--no-scan-load)

check-tap-set: $(NETLISTS)
	@mkdir -p $(ATPG_DIR); $(call TEST_SET,tap_set,timeout 900 $(PYTHON_EXE) scripts/tap_patterns.py \
	  --netlist $(TOP_NETLIST) $(TAP_SCAN_LOAD) --out $(ATPG_DIR)/tap.stil && timeout 900 $(PYTHON_EXE) \
	  scripts/tap_faults.py --netlist $(TOP_NETLIST) --patterns $(ATPG_DIR)/tap.stil --out $(ATPG_DIR) \
	  --plant 'u_tap/ir_reg[2]/D=1' --plant 'u_tap/mbist_start_reg/RESETN=1' --plant 'u_bist_ctrl/status_done_reg/D=1')

check-memtest-set: $(NETLISTS)
	@mkdir -p $(ATPG_DIR); $(call TEST_SET,memtest_set,timeout 3600 $(PYTHON_EXE) scripts/memtest_patterns.py \
	  --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) $(addprefix --macro-model ,$(MACRO_MODELS)) \
	  --out $(ATPG_DIR)/memtest.stil --simulate $(CHECK_DIR)/memtest_sim && timeout 900 $(PYTHON_EXE) \
	  scripts/memtest_credit.py --part $(PART_NETLIST) --top $(TOP_NETLIST) --out $(ATPG_DIR) && timeout 3600 \
	  $(PYTHON_EXE) scripts/memtest_transition.py --part $(PART_NETLIST) --top $(TOP_NETLIST) \
	  --stil $(ATPG_DIR)/memtest.stil $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(ATPG_DIR) \
	  --simulate $(CHECK_DIR)/memtest_trace --workers 2)

check-atpg: $(NETLISTS) $(ATPG_BIN) check-tap-set check-memtest-set
	@mkdir -p $(ATPG_DIR); $(call TEST_SET,atpg,$(ATPG_BIN) --top pfd_top --netlist $(TOP_NETLIST) \
	  --netlist $(PART_NETLIST) --liberty $(LIBERTY_DIR) --chains $(TOP_ORDER) --part-chains $(PART_ORDER) \
	  --constraints constraints/pfd_top.atpg --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --time-limit 3600 \
	  --credit $(ATPG_DIR)/tap_credit.tsv --credit $(ATPG_DIR)/memtest_credit.tsv \
	  --credit $(ATPG_DIR)/memtest_transition.tsv --credit $(ATPG_DIR)/memtest_write.tsv --out $(ATPG_DIR))

# The TAP set in Icarus with the kit's cell models, which takes about 25 minutes, so it is a target of its
# own beside make checks. The simulation covers the TAP and its status path from the MBIST registers.
check-tap-sim: $(NETLISTS)
	@mkdir -p $(CHECK_DIR)/tap_sim; $(call TEST_SET,tap_sim,timeout 3600 $(PYTHON_EXE) scripts/tap_patterns.py \
	  --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) $(addprefix --macro-model ,$(MACRO_MODELS)) $(TAP_SCAN_LOAD) \
	  --out $(CHECK_DIR)/tap_sim/tap.stil --simulate $(CHECK_DIR)/tap_sim)

# The targets are read apart from the ATPG run, so that a missed target does not stop the pattern checks.
check-test-coverage: check-atpg
	@$(call TEST_SET,test_coverage,$(PYTHON_EXE) scripts/test_coverage.py --faults $(ATPG_DIR)/faults.tsv \
	  --table $(ATPG_DIR)/coverage.rst)

# Every pattern with direct load and unload, the first ten of each set through the chains, on a chip
# netlist in which each partition copy is its own module. The model is compiled once with the planted
# check's fault sites, which stay transparent while no fault is selected.
check-patterns: $(NETLISTS) check-atpg
	@$(call TEST_SET,patterns,$(PYTHON_EXE) patsim/full.py --part $(PART_NETLIST) --top $(TOP_NETLIST) \
	  --atpg $(ATPG_DIR) --out $(CHECK_DIR)/patterns --workers 3 --timeout 1800 --plant)

check-planted: $(NETLISTS) check-patterns
	@$(call TEST_SET,planted,$(PYTHON_EXE) patsim/planted.py --part $(PART_NETLIST) --top $(TOP_NETLIST) \
	  --atpg $(ATPG_DIR) --out $(CHECK_DIR)/planted --workers 3 --timeout 900 --bench $(CHECK_DIR)/patterns)

# SELF-TESTS
# Each builds its bad input at run time from the partition's database or netlist of CHECK_STAGE, or
# from the small design in tests/cases/flat_sta, and expects its check to fail for that reason.
SELFTEST_DIR = $(CHECK_DIR)/selftest
EXPECT_FAIL = bash scripts/expect_fail.sh
FLAT_CASE = tests/cases/flat_sta

check-scan-flush-selftest: $(NETLISTS)
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON_EXE) scripts/bad_inputs.py skipped-flop $(PART_NETLIST) $(SELFTEST_DIR)/pfd_part.skipped.v \
	  --chains $(PART_ORDER) --chain 3 --position 100
	$(EXPECT_FAIL) scan-flush '^FAIL chain 3: pattern out after' $(SELFTEST_DIR)/scan_flush.log \
	  $(PYTHON_EXE) scripts/scan_flush.py --top pfd_part --netlist $(SELFTEST_DIR)/pfd_part.skipped.v \
	  --chains $(PART_ORDER) --chain-count 10 $(addprefix --macro-model ,$(MACRO_MODELS)) \
	  --out $(SELFTEST_DIR)/scan_flush

# One merged bit of thumbnail bank 3 is stuck at 0 where it feeds both the macro and the observe register.
# The merge pair that takes byte 5 from the mean drives that bit both ways, so one of its patterns shows it.
check-scan-capture-selftest: $(NETLISTS)
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON_EXE) scripts/bad_inputs.py stuck-merge $(PART_NETLIST) $(SELFTEST_DIR)/pfd_part.stuck_merge.v \
	  --bank 3 --bit 42 --value 0
	$(EXPECT_FAIL) scan-capture '^FAIL capture pattern [0-9]+: u_update/u_thumb/u_thumb_ram3/observe_reg\[42\] ' \
	  $(SELFTEST_DIR)/scan_capture.log \
	  $(PYTHON_EXE) scripts/scan_capture.py --top pfd_part --netlist $(SELFTEST_DIR)/pfd_part.stuck_merge.v \
	  --reference $(PART_REFERENCE) --chains $(PART_ORDER) --chain-count 10 $(addprefix --macro-model ,$(MACRO_MODELS)) \
	  --out $(SELFTEST_DIR)/scan_capture
	$(PYTHON_EXE) scripts/bad_inputs.py inverted-output $(PART_NETLIST) $(SELFTEST_DIR)/pfd_part.inverted_output.v \
	  --port res_valid
	$(EXPECT_FAIL) scan-capture-outputs '^FAIL outputs pattern [0-9]+: res_valid ' \
	  $(SELFTEST_DIR)/scan_capture_outputs.log \
	  $(PYTHON_EXE) scripts/scan_capture.py --top pfd_part --netlist $(SELFTEST_DIR)/pfd_part.inverted_output.v \
	  --reference $(PART_REFERENCE) --chains $(PART_ORDER) --chain-count 10 $(addprefix --macro-model ,$(MACRO_MODELS)) \
	  --out $(SELFTEST_DIR)/scan_capture_outputs
	@! grep '^FAIL capture pattern' $(SELFTEST_DIR)/scan_capture_outputs.log || \
	  { echo "FAIL scan-capture self-test: the inverted res_valid changed captured bits too"; exit 1; }

# The threshold memory gets a model with one stored bit stuck at 1, and exactly its flag must fail.
# The models' own +stuck_macro plusargs are not used, because their path match crashes Icarus.
check-bist-sim-selftest: $(NETLISTS)
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON_EXE) scripts/bad_inputs.py stuck-macro $(TOP_NETLIST) $(SELFTEST_DIR)/pfd_top.stuck.v \
	  --instance u_thr_ram/u_macro --model macros/fakeram7_128x64.sv --bit 5
	$(EXPECT_FAIL) bist-sim '^FAIL macro 36 .*: fails' $(SELFTEST_DIR)/bist_sim.log \
	  $(PYTHON_EXE) scripts/bist_sim.py --netlist $(SELFTEST_DIR)/pfd_top.stuck.v --netlist $(PART_NETLIST) \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(SELFTEST_DIR)/bist_sim
	@test "$$(grep -c '^FAIL macro' $(SELFTEST_DIR)/bist_sim.log)" = 1 || \
	  { echo "FAIL bist-sim self-test: other macros failed too"; grep '^FAIL macro' $(SELFTEST_DIR)/bist_sim.log; exit 1; }
	$(PYTHON_EXE) scripts/bad_inputs.py stuck-read-mux $(TOP_NETLIST) $(SELFTEST_DIR)/pfd_top.read_mux.v \
	  --instance u_thr_ram/u_macro --bit 16 --value 0
	$(EXPECT_FAIL) bist-sim-read-mux '^FAIL macro 36 .*: fails' $(SELFTEST_DIR)/bist_sim_read_mux.log \
	  $(PYTHON_EXE) scripts/bist_sim.py --netlist $(SELFTEST_DIR)/pfd_top.read_mux.v --netlist $(PART_NETLIST) \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(SELFTEST_DIR)/bist_sim_read_mux
	@test "$$(grep -c '^FAIL macro' $(SELFTEST_DIR)/bist_sim_read_mux.log)" = 1 || \
	  { echo "FAIL bist-sim read-mux self-test: other macros failed too"; grep '^FAIL macro' $(SELFTEST_DIR)/bist_sim_read_mux.log; exit 1; }

# tdo is driven inverted, so every strobe of the TAP set must mismatch.
check-tap-sim-selftest: $(NETLISTS)
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON_EXE) scripts/bad_inputs.py inverted-output $(TOP_NETLIST) $(SELFTEST_DIR)/pfd_top.inverted_tdo.v --port tdo
	$(EXPECT_FAIL) tap-sim '^FAIL tap simulation: .* [1-9][0-9]* mismatches' $(SELFTEST_DIR)/tap_sim.log \
	  timeout 3600 $(PYTHON_EXE) scripts/tap_patterns.py --netlist $(SELFTEST_DIR)/pfd_top.inverted_tdo.v \
	  --netlist $(PART_NETLIST) $(addprefix --macro-model ,$(MACRO_MODELS)) $(TAP_SCAN_LOAD) \
	  --out $(SELFTEST_DIR)/tap_sim/tap.stil --simulate $(SELFTEST_DIR)/tap_sim

check-reset-x-selftest: $(NETLISTS)
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON_EXE) scripts/bad_inputs.py unreset-output $(TOP_NETLIST) $(SELFTEST_DIR)/pfd_top.unreset.v --port evt_valid
	$(EXPECT_FAIL) reset-x '^FAIL evt_valid: unknown' $(SELFTEST_DIR)/reset_x.log \
	  $(PYTHON_EXE) scripts/reset_x.py --top pfd_top --netlist $(SELFTEST_DIR)/pfd_top.unreset.v \
	  --netlist $(PART_NETLIST) $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(SELFTEST_DIR)/reset_x

# The small design clocks one partition copy through twelve buffers and has a 24-inverter path
# inside the partition against a 200 ps clock.
FLAT_STA_CASE = env OUT=$(SELFTEST_DIR)/flat_sta THREADS=$(CHECK_THREADS) MODES=func CORNERS="SS FF" SDC_DIR=$(FLAT_CASE) \
	TOP_NETLIST=$(FLAT_CASE)/pfd_top.v PART_NETLIST=$(FLAT_CASE)/pfd_part.v \
	TOP_SPEF=$(FLAT_CASE)/pfd_top.spef PART_SPEF=$(FLAT_CASE)/pfd_part.spef bash scripts/flat_sta.sh

check-flat-timing-selftest:
	$(EXPECT_FAIL) flat-timing '^FAIL setup func SS: worst -' $(SELFTEST_DIR)/flat_timing.log $(FLAT_STA_CASE) timing

check-skew-selftest:
	$(EXPECT_FAIL) skew '^FAIL skew clk SS across the hierarchy' $(SELFTEST_DIR)/skew.log $(FLAT_STA_CASE) skew

check-slvt-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(RUN_PYTHON_ODB) scripts/bad_inputs.py slvt $(PART_DB) $(SELFTEST_DIR)/pfd_part.slvt.odb
	$(EXPECT_FAIL) slvt '^FAIL part SLVT share' $(SELFTEST_DIR)/slvt.log \
	  $(RUN_PYTHON_ODB) scripts/check_cells.py slvt --part $(SELFTEST_DIR)/pfd_part.slvt.odb --top $(TOP_DB)

check-hold-buffers-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(RUN_PYTHON_ODB) scripts/bad_inputs.py hold-buffers $(PART_DB) $(SELFTEST_DIR)/pfd_part.hold.odb
	$(EXPECT_FAIL) hold-buffers '^FAIL part hold buffer area' $(SELFTEST_DIR)/hold_buffers.log \
	  $(RUN_PYTHON_ODB) scripts/check_cells.py hold-buffers --part $(SELFTEST_DIR)/pfd_part.hold.odb --top $(TOP_DB)

check-utilization-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(RUN_PYTHON_ODB) scripts/bad_inputs.py utilization $(PART_FLOORPLAN_DB) $(SELFTEST_DIR)/pfd_part.full.odb
	$(EXPECT_FAIL) utilization '^FAIL part starting utilization' $(SELFTEST_DIR)/utilization.log \
	  $(RUN_PYTHON_ODB) scripts/check_cells.py utilization --part $(PART_DB) \
	  --part-floorplan $(SELFTEST_DIR)/pfd_part.full.odb

check-chains-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(RUN_PYTHON_ODB) scripts/bad_inputs.py broken-chain $(PART_DB) $(SELFTEST_DIR)/pfd_part.broken.odb \
	  --chains $(PART_ORDER) --chain 3 --position 100
	$(EXPECT_FAIL) chains '^FAIL part chain 3: stops' $(SELFTEST_DIR)/chains.log \
	  $(RUN_PYTHON_ODB) scripts/check_chains.py chains --part $(SELFTEST_DIR)/pfd_part.broken.odb --top $(TOP_DB) \
	  --part-order $(PART_ORDER) --top-order $(TOP_ORDER)

check-scan-wirelength-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(RUN_PYTHON_ODB) scripts/bad_inputs.py scrambled-chains $(PART_DB) $(SELFTEST_DIR)/pfd_part.scrambled.odb \
	  --chains $(PART_ORDER)
	$(EXPECT_FAIL) scan-wirelength '^FAIL part scan wirelength' $(SELFTEST_DIR)/scan_wirelength.log \
	  $(RUN_PYTHON_ODB) scripts/check_chains.py wirelength --part $(SELFTEST_DIR)/pfd_part.scrambled.odb --top $(TOP_DB)

# The partition's copy loses every tap of one n-well (see --drop-taps), which leaves exactly that n-well untapped.
check-well-taps-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(RUN_WELL_TAPS) --gds $(PART_GDS) --top pfd_part --drop-taps $(SELFTEST_DIR)/pfd_part.untapped.gds
	$(EXPECT_FAIL) well-taps '^FAIL well-taps pfd_part: 1 of [0-9]+ n-wells have no tap' $(SELFTEST_DIR)/well_taps.log \
	  $(RUN_WELL_TAPS) --gds $(SELFTEST_DIR)/pfd_part.untapped.gds --top pfd_part

# One expected tdo level is flipped, so the clean run must disagree with the file.
check-tap-set-selftest: $(NETLISTS)
	@mkdir -p $(SELFTEST_DIR)/tap
	$(PYTHON_EXE) scripts/tap_patterns.py --netlist $(TOP_NETLIST) $(TAP_SCAN_LOAD) --out $(SELFTEST_DIR)/tap/tap.stil
	sed '0,/"tdo"=H/s//"tdo"=L/' $(SELFTEST_DIR)/tap/tap.stil > $(SELFTEST_DIR)/tap/tap.flipped.stil
	$(EXPECT_FAIL) tap-set '^FAIL clean run' $(SELFTEST_DIR)/tap_faults.log \
	  timeout 900 $(PYTHON_EXE) scripts/tap_faults.py --netlist $(TOP_NETLIST) \
	  --patterns $(SELFTEST_DIR)/tap/tap.flipped.stil --out $(SELFTEST_DIR)/tap

# One memory-side input of a read multiplexer of the threshold memory is tied to 0. The memory test
# from the TAP must then read that macro's fail flag and no other, and the credit must see it.
check-memtest-set-selftest: $(NETLISTS)
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON_EXE) scripts/bad_inputs.py stuck-read-mux $(TOP_NETLIST) $(SELFTEST_DIR)/pfd_top.read_mux.memtest.v \
	  --instance u_thr_ram/u_macro --bit 16 --value 0
	$(EXPECT_FAIL) memtest-set '^FAIL status: bit 38 \(fail of macro 36\)' $(SELFTEST_DIR)/memtest_set.log \
	  timeout 3600 $(PYTHON_EXE) scripts/memtest_patterns.py --netlist $(SELFTEST_DIR)/pfd_top.read_mux.memtest.v \
	  --netlist $(PART_NETLIST) $(addprefix --macro-model ,$(MACRO_MODELS)) \
	  --out $(SELFTEST_DIR)/memtest/memtest.stil --simulate $(SELFTEST_DIR)/memtest_sim
	@test "$$(grep -c '^FAIL status: .*(fail of macro' $(SELFTEST_DIR)/memtest_set.log)" = 1 || \
	  { echo "FAIL memtest-set self-test: other fail flags read too"; grep '^FAIL status' $(SELFTEST_DIR)/memtest_set.log; exit 1; }
	$(EXPECT_FAIL) memtest-credit '^FAIL u_thr_ram clean' $(SELFTEST_DIR)/memtest_credit.log \
	  timeout 900 $(PYTHON_EXE) scripts/memtest_credit.py --part $(PART_NETLIST) \
	  --top $(SELFTEST_DIR)/pfd_top.read_mux.memtest.v --out $(SELFTEST_DIR)/memtest_credit
	$(EXPECT_FAIL) memtest-transition '^FAIL u_thr_ram clean' $(SELFTEST_DIR)/memtest_transition.log \
	  timeout 3600 $(PYTHON_EXE) scripts/memtest_transition.py --part $(PART_NETLIST) \
	  --top $(SELFTEST_DIR)/pfd_top.read_mux.memtest.v --stil $(SELFTEST_DIR)/memtest/memtest.stil \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(SELFTEST_DIR)/memtest_transition \
	  --simulate $(SELFTEST_DIR)/memtest_trace --workers 2
	$(PYTHON_EXE) scripts/bad_inputs.py stuck-write-mux $(TOP_NETLIST) $(SELFTEST_DIR)/pfd_top.write_mux.v \
	  --instance u_thr_ram/u_macro --bit 0 --value 1
	$(EXPECT_FAIL) memtest-write '^FAIL u_thr_ram write clean' $(SELFTEST_DIR)/memtest_write.log \
	  timeout 3600 $(PYTHON_EXE) scripts/memtest_transition.py --part $(PART_NETLIST) \
	  --top $(SELFTEST_DIR)/pfd_top.write_mux.v --stil $(SELFTEST_DIR)/memtest/memtest.stil \
	  $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(SELFTEST_DIR)/memtest_write \
	  --simulate $(SELFTEST_DIR)/memtest_write_trace --workers 2

# The ATPG's own known-answer test and a netlist with an unknown cell.
check-atpg-selftest: $(ATPG_BIN)
	@mkdir -p $(SELFTEST_DIR)
	sh atpg/tests/run.sh $(ATPG_BIN) $(SELFTEST_DIR)/atpg_known
	$(EXPECT_FAIL) atpg '^FAIL: unknown cell AND2x9_ASAP7_75t_R' $(SELFTEST_DIR)/atpg_bad_cell.log \
	  $(ATPG_BIN) --top tiny --netlist atpg/tests/bad_cell.v --liberty $(LIBERTY_DIR) \
	  --chains atpg/tests/tiny_chains.tsv --constraints atpg/tests/tiny.atpg --out $(SELFTEST_DIR)/atpg_bad_cell

# The fault list of check-atpg with the chain-test credit taken away.
check-test-coverage-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@test -s $(ATPG_DIR)/faults.tsv || { echo "FAIL test-coverage self-test: run check-atpg first"; exit 1; }
	awk -F'\t' -v OFS='\t' '$$4 == "DC" { $$4 = "UD" } 1' $(ATPG_DIR)/faults.tsv > $(SELFTEST_DIR)/faults.no_chain.tsv
	$(EXPECT_FAIL) test-coverage '^FAIL stuck-at chip: test coverage' $(SELFTEST_DIR)/test_coverage.log \
	  $(PYTHON_EXE) scripts/test_coverage.py --faults $(SELFTEST_DIR)/faults.no_chain.tsv

# A tied fault claimed as detected, one unload bit turned over and a missing set, on a partition-level
# ATPG run made here. The planted check and the pattern simulation share these bad inputs.
# Faults that the memory-test replay left uncredited are passed off as credited, so the planted check must
# miss them. This needs the ATPG folder of make checks.
check-planted-selftest: check-patterns-selftest
	@test -f $(ATPG_DIR)/memtest_transition_left.tsv || { echo "FAIL planted self-test: run check-atpg first"; exit 1; }
	$(PYTHON_EXE) patsim/make_bad.py --kind uncredited-delay --atpg $(ATPG_DIR) \
	  --left $(ATPG_DIR)/memtest_transition_left.tsv --out $(SELFTEST_DIR)/uncredited_atpg
	$(EXPECT_FAIL) planted-delay '^FAIL (part|top) memory-test delay: .* 1 missed' $(SELFTEST_DIR)/planted_delay.log \
	  $(PYTHON_EXE) patsim/planted.py --part $(PART_NETLIST) --top $(TOP_NETLIST) --atpg $(SELFTEST_DIR)/uncredited_atpg \
	  --sets $(ATPG_DIR) --out $(SELFTEST_DIR)/planted_delay --count 0 --undetectable 0 --memtest-count 1 --workers 3

check-patterns-selftest: $(ATPG_BIN)
	@mkdir -p $(SELFTEST_DIR)
	$(ATPG_BIN) --top pfd_part --netlist $(PART_NETLIST) --liberty $(LIBERTY_DIR) --chains $(PART_ORDER) \
	  --constraints constraints/pfd_part.atpg --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	  --out $(SELFTEST_DIR)/atpg_part > $(SELFTEST_DIR)/atpg_part.log 2>&1 || \
	  { tail -5 $(SELFTEST_DIR)/atpg_part.log; echo "FAIL $@: the partition's ATPG run failed"; exit 1; }
	bash patsim/bad_inputs.sh $(PART_NETLIST) $(SELFTEST_DIR)/atpg_part $(SELFTEST_DIR)/patsim 3
