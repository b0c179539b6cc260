# Accesses on the first cycle after each reset (Icarus, both variants)

RESET_EDGE_BUILD   := $(BUILD)/reset_edge
RESET_EDGE_INPUTS  := $(wildcard rtl/*.sv) tb/ecp5/ecp5_models.v tb/top/tb_reset_edge.sv mk/reset_edge.mk
RESET_EDGE_RUNS    := A/domains A/reset_n B/domains B/reset_n
RESET_EDGE_LOCK    := exec 9> $(RESET_EDGE_BUILD)/lock; flock 9

.PHONY: sim-reset-edge sim-reset-edge-tx-zero reset-edge-sims

$(RESET_EDGE_BUILD)/%/sim: $(call content,reset_edge,$(RESET_EDGE_INPUTS))
	@mkdir -p $(@D)
	iverilog -g2012 $(if $(filter B,$*),-DRP_VARIANT_B) -o $@ -s tb_reset_edge $(TB_RTL) $(TB_MODELS) \
	  tb/top/tb_reset_edge.sv \
	  2> $(@D)/build.log || { cat $(@D)/build.log; rm -f $@; exit 1; }

reset-edge-sims: $(RESET_EDGE_BUILD)/A/sim $(RESET_EDGE_BUILD)/B/sim

# Run the domain resets and the RESET_N tests of both variants at once, each
# line tagged with its run. Every log must end with a pass count and no
# failure. The lock keeps sim-reset-edge-tx-zero from running beside it.
sim-reset-edge:
	@mkdir -p $(RESET_EDGE_BUILD)
	@$(RESET_EDGE_LOCK); \
	$(MAKE) --no-print-directory reset-edge-sims || exit 1; \
	for run in $(RESET_EDGE_RUNS); do \
	  variant=$${run%/*}; group=$${run#*/}; \
	  rm -f $(RESET_EDGE_BUILD)/$$run.log; \
	  { start=$$(date +%s); \
	    vvp -n $(RESET_EDGE_BUILD)/$$variant/sim +pll_lock_ns=2000 $$([ $$group = reset_n ] && echo +reset_n) 2>&1 \
	      | tee $(RESET_EDGE_BUILD)/$$run.log | sed -u "s|^|$$run: |"; \
	    echo "$$run: $$(( $$(date +%s) - start )) s"; } & \
	done; wait
	@status=0; for run in $(RESET_EDGE_RUNS); do \
	  result=$$(grep "^tb: [0-9]" $(RESET_EDGE_BUILD)/$$run.log || echo "tb: no result line"); \
	  echo "sim-reset-edge $$run: $$result"; \
	  echo "$$result" | grep -q "^tb: [1-9][0-9]* passed, 0 failed" || status=1; \
	done; exit $$status

# The tx_d zero checks after RESET_N, a listed miss of their own. They use the
# RESET_N logs of sim-reset-edge when those are newer than the simulation and
# complete, and run the two RESET_N simulations otherwise.
sim-reset-edge-tx-zero:
	@mkdir -p $(RESET_EDGE_BUILD)
	@$(RESET_EDGE_LOCK); \
	$(MAKE) --no-print-directory reset-edge-sims || exit 1; \
	for variant in A B; do \
	  log=$(RESET_EDGE_BUILD)/$$variant/reset_n.log; \
	  if [ ! -s $$log ] || [ $$log -ot $(RESET_EDGE_BUILD)/$$variant/sim ] || ! grep -q "^tb: [0-9]" $$log; then \
	    echo "sim-reset-edge-tx-zero: running $$variant/reset_n"; \
	    vvp -n $(RESET_EDGE_BUILD)/$$variant/sim +pll_lock_ns=2000 +reset_n > $$log 2>&1 & \
	  else \
	    echo "sim-reset-edge-tx-zero: using $$log"; \
	  fi; \
	done; wait
	@status=0; for variant in A B; do \
	  grep "FAIL (tx-zero)" $(RESET_EDGE_BUILD)/$$variant/reset_n.log | sed "s|^|$$variant: |"; \
	  result=$$(grep "^tb: tx-zero: " $(RESET_EDGE_BUILD)/$$variant/reset_n.log || echo "tb: tx-zero: no result line"); \
	  echo "sim-reset-edge-tx-zero $$variant: $$result"; \
	  echo "$$result" | grep -q "^tb: tx-zero: [1-9][0-9]* passed, 0 failed" || status=1; \
	done; exit $$status
