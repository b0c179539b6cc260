# Resets and lock losses at each block position of the result link, at the top level

BLOCK_RESET_KINDS      := core tx tx-lock core-lock
BLOCK_RESET_TIMEOUT_US := 20000

.PHONY: sim-block-resets sim-block-resets-A sim-block-resets-B sim-block-resets-plants block-resets-vectors \
	$(addprefix sim-block-resets-,$(BLOCK_RESET_KINDS))

# Run variant/kind pairs at once, each with its own log, and print the
# test's placement lines tagged with the run as they come. Each run adds
# its result line, its closing line and its wall time to the summary file.
# $(call block_reset_runs,A/core B/core ...,summary file,testbench folder,plusargs,log name)
define block_reset_runs
	@for run in $(1); do \
	  ( variant=$${run%/*}; kind=$${run#*/}; dir=$(BUILD)/cases/block_resets_$$(echo $$variant | tr AB ab); \
	    log=$$dir/$(or $(5),$$kind).log; start=$$(date +%s); \
	    $(or $(3),$(BUILD)/tb/$$variant)/Vtb_top +case=$$dir +block_resets=$$kind +timeout_us=$(BLOCK_RESET_TIMEOUT_US) $(4) 2>&1 \
	      | tee $$log | grep --line-buffered "block resets: .*\(placed at\|missed\|instead\|done\)\|FAIL" \
	      | sed -u "s|^|$$run: |"; \
	    echo "$$run: $$(grep '^tb:' $$log || echo 'tb: no result line'), $$(grep -c 'block resets: .* done,' $$log) closing line, $$(( $$(date +%s) - start )) s" >> $(2) ) & \
	done; wait
endef

# every run must end with a pass count, no failure and its closing line
define block_reset_judge
	@sort $(1)
	@! grep -qv ": tb: [1-9][0-9]* passed, 0 failed, 1 closing line," $(1)
endef

block-resets-vectors:
	@$(MAKE) --no-print-directory vectors CASE=block_resets_a > /dev/null
	@$(MAKE) --no-print-directory vectors CASE=block_resets_b > /dev/null

# the four kinds of one variant at a time
sim-block-resets: sim-block-resets-A sim-block-resets-B

sim-block-resets-A sim-block-resets-B: sim-block-resets-%: tb-% block-resets-vectors
	@rm -f $(BUILD)/cases/block-resets-$*.txt
	$(call block_reset_runs,$(addprefix $*/,$(BLOCK_RESET_KINDS)),$(BUILD)/cases/block-resets-$*.txt)
	$(call block_reset_judge,$(BUILD)/cases/block-resets-$*.txt)

# one kind in both variants
$(addprefix sim-block-resets-,$(BLOCK_RESET_KINDS)): sim-block-resets-%: tb-A tb-B block-resets-vectors
	@rm -f $(BUILD)/cases/block-resets-$*.txt
	$(call block_reset_runs,A/$* B/$*,$(BUILD)/cases/block-resets-$*.txt)
	$(call block_reset_judge,$(BUILD)/cases/block-resets-$*.txt)

# Planted faults in copies of the transmitter. The flush that returns after
# the next commit following its request must fail the core reset in the
# commit window of frame 0, and a commit after every frame must fail a
# transmit reset in the middle of a block. A plant whose text is not found
# fails before it is built.
BLOCK_PLANT_DIR := $(BUILD)/block_plants

# a planted run cannot return every row, so it ends soon after its placement
BLOCK_PLANT_TIMEOUT_US := 3500

BLOCK_PLANT_SED_next-commit := \
	-e 's/assign flush_load = flushing \&\& !flush_done \&\& !open_current \&\& !open_previous;/assign flush_load = flushing \&\& !flush_done \&\& flush_commit_seen;/' \
	-e '/^  assign commit = crc_sent && end_sent;/a\  logic flush_commit_seen;\n  always_ff @(posedge tx_clk)\n    if (tx_sync_rst || !flushing) flush_commit_seen <= 1'"'"'b0;\n    else if (commit)              flush_commit_seen <= 1'"'"'b1;'
BLOCK_PLANT_TEXT_next-commit  := flush_done && flush_commit_seen;
BLOCK_PLANT_RUN_next-commit   := A/core
BLOCK_PLANT_ARGS_next-commit  := +block_targets=extra

BLOCK_PLANT_SED_every-frame   := \
	-e 's/end_a       <= last_word && frame_type == FRAME_PARITY && frame_pos\[0\];/end_a       <= last_word;/'
BLOCK_PLANT_TEXT_every-frame  := end_a       <= last_word;
BLOCK_PLANT_RUN_every-frame   := A/tx
BLOCK_PLANT_ARGS_every-frame  := +block_targets=3

BLOCK_PLANTS := next-commit every-frame

# Build a planted testbench when the content of its sources changes
define block_plant_build
$(BLOCK_PLANT_DIR)/$(1)/stamp: FORCE
	@mkdir -p $(BLOCK_PLANT_DIR)/$(1)/rtl
	@cp $$(TB_RTL) $(BLOCK_PLANT_DIR)/$(1)/rtl/
	@sed -i $$(BLOCK_PLANT_SED_$(1)) $(BLOCK_PLANT_DIR)/$(1)/rtl/rp_link_tx.sv
	@grep -qF '$$(BLOCK_PLANT_TEXT_$(1))' $(BLOCK_PLANT_DIR)/$(1)/rtl/rp_link_tx.sv || { \
	  echo "sim-block-resets-plants: $(1): the text to plant in is not in rtl/rp_link_tx.sv"; exit 1; }
	@cat $$(addprefix $(BLOCK_PLANT_DIR)/$(1)/,$$(TB_RTL)) $$(TB_MODELS) $$(TB_TOP) $$(TB_INCLUDES) mk/tb.mk \
	  | sha1sum > $(BLOCK_PLANT_DIR)/$(1)/hash.new
	@if ! cmp -s $(BLOCK_PLANT_DIR)/$(1)/hash.new $(BLOCK_PLANT_DIR)/$(1)/hash || [ ! -x $(BLOCK_PLANT_DIR)/$(1)/Vtb_top ]; then \
	  echo "sim-block-resets-plants: $(1): building the planted testbench"; \
	  verilator $$(VERILATOR_TB_FLAGS) -Mdir $(BLOCK_PLANT_DIR)/$(1)/obj \
	    $$(addprefix $(BLOCK_PLANT_DIR)/$(1)/,$$(TB_RTL)) $$(TB_MODELS) $$(TB_TOP) -o ../Vtb_top \
	    > $(BLOCK_PLANT_DIR)/$(1)/build.log 2>&1 || { tail -30 $(BLOCK_PLANT_DIR)/$(1)/build.log; exit 1; }; \
	  mv $(BLOCK_PLANT_DIR)/$(1)/hash.new $(BLOCK_PLANT_DIR)/$(1)/hash; \
	fi
	@touch $$@
endef
$(foreach plant,$(BLOCK_PLANTS),$(eval $(call block_plant_build,$(plant))))

# each planted run must end with a failed report check
sim-block-resets-plants: block-resets-vectors $(foreach plant,$(BLOCK_PLANTS),$(BLOCK_PLANT_DIR)/$(plant)/stamp)
	@rm -f $(BLOCK_PLANT_DIR)/plants.txt
	@for plant in $(BLOCK_PLANTS); do \
	  case $$plant in \
	    next-commit) run="$(BLOCK_PLANT_RUN_next-commit)"; args="$(BLOCK_PLANT_ARGS_next-commit)";; \
	    every-frame) run="$(BLOCK_PLANT_RUN_every-frame)"; args="$(BLOCK_PLANT_ARGS_every-frame)";; \
	  esac; \
	  variant=$${run%/*}; kind=$${run#*/}; dir=$(BUILD)/cases/block_resets_$$(echo $$variant | tr AB ab); \
	  echo "sim-block-resets-plants: $$plant, $$run $$args"; \
	  $(BLOCK_PLANT_DIR)/$$plant/Vtb_top +case=$$dir +block_resets=$$kind +timeout_us=$(BLOCK_PLANT_TIMEOUT_US) $$args \
	    > $$dir/plant-$$plant.log 2>&1; \
	  line=$$(grep -m1 "FAIL link [0-2]: the report names row" $$dir/plant-$$plant.log); \
	  echo "sim-block-resets-plants: $$plant: $${line:-report checks passed}"; \
	  [ -n "$$line" ] || echo "$$plant missed" >> $(BLOCK_PLANT_DIR)/plants.txt; \
	done
	@! test -s $(BLOCK_PLANT_DIR)/plants.txt
