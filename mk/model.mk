# Protocol models

MURPHI := model/murphi
MURPHI_EDITS := $(MURPHI)/negative
MURPHI_CHECK := MURPHI_BUILD=$(BUILD)/murphi sh $(MURPHI)/check.sh
MURPHI_WRONG_BANK := row computed in a bank other than the one governing it
MURPHI_SEARCHED := row searched in a bank being written or open for loading
MURPHI_STALE := row searched in a bank reloaded after its batch-start
MURPHI_FREED := bridge cannot replay a row it has freed
MURPHI_TRANSMIT := LOSS_FAULTS=0 RESET_FAULTS=0 TRANSMIT_RESETS=1 BIT_ERRORS=2

.PHONY: model model-negative

model:
	@mkdir -p $(BUILD)/murphi
	@rm -f $(BUILD)/murphi/summary.txt
	rumur --version
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m link_loss pass
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m link_loss_one_batch pass STREAM=1
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m link_loss_two_links pass \
	    LINK_COUNT=2 CHANNEL_DEPTH=1 LOSS_FAULTS=1
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m link_loss_transmit_reset pass \
	    LOSS_FAULTS=0 TRANSMIT_RESETS=1 BIT_ERRORS=2
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m link_loss_transmit_reset_and_loss pass \
	    LOSS_FAULTS=1 RESET_FAULTS=0 TRANSMIT_RESETS=1 BIT_ERRORS=1
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m link_loss_two_groups pass \
	    GROUPS=2 $(MURPHI_TRANSMIT)
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m link_loss_two_links_transmit_reset pass \
	    LINK_COUNT=2 CHANNEL_DEPTH=1 LOSS_FAULTS=0 RESET_FAULTS=0 \
	    TRANSMIT_RESETS=1 BIT_ERRORS=1
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m bank_own pass
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m bank_own_long_loader pass \
	    WRITE_DELAY=4 COLLATION_RULE=2 COMMIT_DRAIN=1 LOSS_FAULTS=0
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m bank_reset pass
	MURPHI_TIME_LIMIT=900 $(MURPHI_CHECK) $(MURPHI)/bank_reset.m bank_reset_long_stream pass STREAM=7
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m bank_reset_two_links pass \
	    LINK_COUNT=2 STREAM=3 LOSS_FAULTS=1 RESET_FAULTS=1
	@cat $(BUILD)/murphi/summary.txt

# Each run below must report its error. The first nine are gaps in the
# written rules, and the rest break one rule of the models each.
model-negative:
	@mkdir -p $(BUILD)/murphi
	@rm -f $(BUILD)/murphi/summary.txt
	rumur --version
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m replay_from_first_lost \
	    "$(MURPHI_WRONG_BANK)" HOST_RULE=0
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m replay_from_first_lost_after_start \
	    "$(MURPHI_WRONG_BANK)" HOST_RULE=0 $(MURPHI_EDITS)/reports_name_a_bank.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m replay_from_first_lost_after_reset \
	    "$(MURPHI_WRONG_BANK)" HOST_RULE=0 LOSS_FAULTS=0 BIT_ERRORS=0 \
	    $(MURPHI_EDITS)/reports_name_a_bank.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m report_bank_only_while_valid \
	    "$(MURPHI_WRONG_BANK)" STREAM=1 $(MURPHI_EDITS)/report_bank_only_while_valid.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m free_on_any_next_frame \
	    "$(MURPHI_FREED)" FREE_RULE=2 $(MURPHI_TRANSMIT)
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m deliver_past_lost_frame \
	    'invariant "every row ends once the work is done" failed' \
	    HELD_RULE=0 $(MURPHI_TRANSMIT)
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m collation_without_race_rule \
	    "$(MURPHI_SEARCHED)" COLLATION_RULE=0
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m collation_without_hold \
	    "$(MURPHI_SEARCHED)" WRITE_DELAY=3 LOSS_FAULTS=0
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m commit_without_drain \
	    "$(MURPHI_SEARCHED)" WRITE_DELAY=4 COLLATION_RULE=2 LOSS_FAULTS=0
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m no_batch_start_resend \
	    "$(MURPHI_WRONG_BANK)" STREAM=1 $(MURPHI_EDITS)/no_batch_start_resend.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m reset_reports_from_dispatcher \
	    'invariant "every row ends once the work is done" failed' \
	    $(MURPHI_EDITS)/reset_reports_from_dispatcher.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m reset_reports_whole_stream \
	    "row both returned and reported lost" \
	    $(MURPHI_EDITS)/reset_reports_whole_stream.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m no_header_check \
	    "row dispatched under the wrong sequence number" \
	    $(MURPHI_EDITS)/no_header_check.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m report_sent_once \
	    'invariant "every row ends once the work is done" failed' \
	    BIT_ERRORS=1 $(MURPHI_EDITS)/report_sent_once.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m idle_frames_without_xoff \
	    "deadlock" $(MURPHI_EDITS)/idle_frames_without_xoff.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m training_while_up_is_loss \
	    "loss events exceed the model bound" \
	    $(MURPHI_EDITS)/training_while_up_is_loss.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m newest_result_first \
	    "results out of order on a link" RESET_FAULTS=0 \
	    $(MURPHI_EDITS)/newest_result_first.sed
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m free_group_with_good_data \
	    "$(MURPHI_FREED)" FREE_RULE=0 $(MURPHI_TRANSMIT)
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m no_duplicate_drop \
	    "row returned twice" DUPLICATE_RULE=0 $(MURPHI_TRANSMIT)
	$(MURPHI_CHECK) $(MURPHI)/link_loss.m duplicate_plain_compare \
	    "result dropped as a duplicate of a row not returned" \
	    DUPLICATE_RULE=2 $(MURPHI_TRANSMIT)
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m start_ignores_check \
	    "write accepted to a bank that a link claims" \
	    $(MURPHI_EDITS)/start_ignores_check.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m free_ignores_lost_claims \
	    "write accepted to a bank that a link claims" \
	    $(MURPHI_EDITS)/free_ignores_lost_claims.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m start_not_held \
	    "write accepted to a bank that a link claims" \
	    $(MURPHI_EDITS)/start_not_held.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m counter_not_kept \
	    "$(MURPHI_SEARCHED)" $(MURPHI_EDITS)/counter_not_kept.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m race_refusal_unreported \
	    'invariant "a refused write is reported" failed' \
	    $(MURPHI_EDITS)/race_refusal_unreported.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m release_beats_batch_start \
	    'invariant "a valid link holds a claim" failed' \
	    $(MURPHI_EDITS)/release_beats_batch_start.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_own.m commit_waits_for_start \
	    'liveness property "a held batch-start can always be dispatched" violated' \
	    $(MURPHI_EDITS)/commit_waits_for_start.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m reset_rules_of_release_1_4 \
	    "row searched in a bank" RESTORE_CLAIM=0 REPLAY_HOLD=0 SETTLE_RULE=0 BROKEN_HOLD=0
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m restore_keeps_claim \
	    "row searched in a bank other than the one governing it" RESTORE_CLAIM=0
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m no_replay_hold "$(MURPHI_STALE)" REPLAY_HOLD=0
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m hold_at_restore_only "$(MURPHI_STALE)" REPLAY_HOLD=1
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m top_place_passes "$(MURPHI_STALE)" \
	    STREAM=6 $(MURPHI_EDITS)/top_place_passes.sed
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m free_at_merge "$(MURPHI_STALE)" SETTLE_RULE=0
	$(MURPHI_CHECK) $(MURPHI)/bank_reset.m start_ignores_broken \
	    'invariant "row searched in a bank open for loading or broken" failed' BROKEN_HOLD=0
	@cat $(BUILD)/murphi/summary.txt
