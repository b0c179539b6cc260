# Reset steering check on the synthesized netlist

RESET_STEERING_EXCEPTIONS := flow/reset_steering_exceptions.txt

.PHONY: reset-steering reset-steering-A reset-steering-B
reset-steering: reset-steering-A reset-steering-B

reset-steering-A reset-steering-B: reset-steering-%: $(FLOW_BUILD)/%/rp_top.json
	@status=0; $(PYTHON) flow/check_reset_steering.py --netlist $< --exceptions $(RESET_STEERING_EXCEPTIONS) \
	  --title "variant $*" > $(FLOW_BUILD)/$*/check-reset-steering.txt 2>&1 || status=1; \
	 cat $(FLOW_BUILD)/$*/check-reset-steering.txt; test $$status = 0
