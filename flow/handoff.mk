# HAND-OFF
# The views for the chip are made from the final databases of both levels, which are never built
# here. Included from the Makefile, the targets below start a make of this file alone, where the
# flow's outputs have no rule: a missing one fails by name, and a newer one is copied again.
ifneq ($(firstword $(MAKEFILE_LIST)),flow/handoff.mk)

.PHONY: handoff handoff-selftest doc-chains doc-chains-selftest
handoff handoff-selftest doc-chains doc-chains-selftest:
	@$(MAKE) --no-print-directory -f flow/handoff.mk $@

else

BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
PART ?= $(BUILD)/pfd_part
TOP ?= $(BUILD)/pfd_top
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: handoff handoff-selftest doc-chains doc-chains-selftest
.DELETE_ON_ERROR:

CORNERS = SS TT FF
MODES = func shift capture bist
PART_OUT = $(HANDOFF_DIR)/pfd_part
TOP_OUT = $(HANDOFF_DIR)/pfd_top
level_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(1).$(mode).sdc)
HANDOFF_FILES = $(addprefix $(PART_OUT)/,$(call level_files,pfd_part)) $(addprefix $(TOP_OUT)/,$(call level_files,pfd_top))

# The production test patterns come from the checks on the final netlists (make checks), in test order.
PATTERN_SETS = tap flush stuck_clk stuck_ring trans_clk trans_ring memtest
PATTERN_SOURCE ?= $(BUILD)/checks/6_final/atpg
HANDOFF_FILES += $(foreach set,$(PATTERN_SETS),$(HANDOFF_DIR)/patterns/$(set).stil)

COPY = @mkdir -p $(@D) && cp $< $@ && echo "handoff: $@"

# Every promised file must be there and hold something, or the target fails. manifest.txt lists each
# with its size in bytes and its sha256.
handoff: $(HANDOFF_FILES)
	@missing=0; for file in $^; do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; missing=1; }; done; \
	  test $$missing = 0
	@cd $(HANDOFF_DIR) && for file in $(subst $(HANDOFF_DIR)/,,$(HANDOFF_FILES)); do \
	  printf "%12d  %s  %s\n" $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; done > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# PATTERNS
$(HANDOFF_DIR)/patterns/%.stil: $(PATTERN_SOURCE)/%.stil
	$(COPY)

# GDS
$(PART_OUT)/pfd_part.gds: $(PART)/6_final.gds
	$(COPY)

$(TOP_OUT)/pfd_top.gds: $(TOP)/6_final.gds
	$(COPY)

# PARTITION VIEWS
# The partition flow writes the abstract, the netlist and one Liberty a corner.
PART_VIEWS = pfd_part.lef pfd_part.v $(foreach corner,$(CORNERS),pfd_part_$(corner).lib)

$(addprefix $(PART_OUT)/,$(PART_VIEWS)): $(PART_OUT)/%: $(PART)/%
	$(COPY)

# TOP VIEWS
# One session a corner, since with several corners loaded the fast view takes the slow
# clock-to-output. The SS session also writes the abstract and the netlist.
TOP_VIEWS_INPUTS = $(TOP)/6_final.odb $(TOP)/6_final.spef constraints/pfd_top.flow.sdc flow/top/views.tcl \
  flow/top/corners.tcl flow/top/setup.tcl
TOP_VIEWS_RUN = mkdir -p $(TOP_OUT) $(HANDOFF_DIR)/logs && \
  CORNER=$(1) VIEWS_DIR=$(TOP_OUT) OUT_DIR=$(TOP) PART_DIR=$(PART) PART_LEF=$(PART)/pfd_part.lef \
  PART_LIB=$(PART)/pfd_part_SS.lib PART_VIEWS=final SDC_FILE=constraints/pfd_top.flow.sdc \
  THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_DIR)/logs/pfd_top_views_$(1).log \
  flow/top/views.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/pfd_top_views_$(1).log; exit 1; }

$(TOP_OUT)/pfd_top_SS.lib $(TOP_OUT)/pfd_top.lef $(TOP_OUT)/pfd_top.v &: $(TOP_VIEWS_INPUTS) $(PART)/pfd_part_SS.lib
	@$(call TOP_VIEWS_RUN,SS)
	@echo "handoff: $(TOP_OUT)/pfd_top_SS.lib, pfd_top.lef, pfd_top.v"

$(TOP_OUT)/pfd_top_TT.lib $(TOP_OUT)/pfd_top_FF.lib: $(TOP_OUT)/pfd_top_%.lib: $(TOP_VIEWS_INPUTS) $(PART)/pfd_part_%.lib
	@$(call TOP_VIEWS_RUN,$*)
	@echo "handoff: $@"

# PARASITICS
# ASAP7 has a single set of extraction rules, so the file of every corner carries the same
# extraction, the one that the finishing stage wrote.
$(foreach corner,$(CORNERS),$(PART_OUT)/pfd_part_$(corner).spef): $(PART)/6_final.spef
	$(COPY)

$(foreach corner,$(CORNERS),$(TOP_OUT)/pfd_top_$(corner).spef): $(TOP)/6_final.spef
	$(COPY)

# CONSTRAINTS
# The mode files source the sign-off command's helper for the port budgets.
$(foreach mode,$(MODES),$(PART_OUT)/pfd_part.$(mode).sdc): $(PART_OUT)/%: constraints/%
	$(COPY)

$(foreach mode,$(MODES),$(TOP_OUT)/pfd_top.$(mode).sdc): $(TOP_OUT)/%: constraints/%
	$(COPY)

# A build folder without databases must stop the hand-off on its first missing input.
HANDOFF_SELFTEST_DIR ?= $(HANDOFF_DIR).selftest

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR) && mkdir -p $(HANDOFF_SELFTEST_DIR)/build
	@if $(MAKE) --no-print-directory -f flow/handoff.mk BUILD=$(HANDOFF_SELFTEST_DIR)/build \
	  PART=$(HANDOFF_SELFTEST_DIR)/build/pfd_part TOP=$(HANDOFF_SELFTEST_DIR)/build/pfd_top \
	  HANDOFF_DIR=$(HANDOFF_SELFTEST_DIR)/out handoff > $(HANDOFF_SELFTEST_DIR)/handoff.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST_DIR)/handoff.log; echo "handoff-selftest: the hand-off passed without databases"; exit 1; \
	fi
	@grep -E "No rule to make target '$(HANDOFF_SELFTEST_DIR)/build/pfd_(part|top)/" $(HANDOFF_SELFTEST_DIR)/handoff.log || \
	  { cat $(HANDOFF_SELFTEST_DIR)/handoff.log; echo "handoff-selftest: failed for another reason"; exit 1; }
	@echo "handoff-selftest: the hand-off stopped on a missing input, as it must"

# SCAN CHAIN TABLE
CHAIN_TABLE = $(OPENROAD) -python -no_init -exit scripts/chain_table.py

doc-chains:
	$(CHAIN_TABLE) --top $(TOP)/6_final.odb --part $(PART)/6_final.odb --out doc/scan_chains.rst

# A partition chain cut in the middle must stop the table.
doc-chains-selftest:
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	$(OPENROAD) -python -no_init -exit scripts/bad_inputs.py broken-chain $(PART)/6_final.odb \
	  $(HANDOFF_SELFTEST_DIR)/pfd_part.broken.odb --chains $(PART)/scan_chains.tsv --chain 3 --position 100
	bash scripts/expect_fail.sh doc-chains '^chain_table: 0 scan loads follow .* from scan_in\[3\]' \
	  $(HANDOFF_SELFTEST_DIR)/chain_table.log $(CHAIN_TABLE) --top $(TOP)/6_final.odb \
	  --part $(HANDOFF_SELFTEST_DIR)/pfd_part.broken.odb --out $(HANDOFF_SELFTEST_DIR)/scan_chains.rst

endif
