RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_LIMIT := 300
MODEL_OUT := build/murphi

.PHONY: model model-counterexamples

# RUNS THAT MUST PASS
MODEL_RUNS := release_one_session release_two_sessions release_two_sessions_give_ups \
  release_two_sessions_updates release_two_sessions_state_link release_two_sessions_pauses \
  scoreboard_pipeline scoreboard_pipeline_two_stages link_walk

release_one_session_MODEL := release_protocol
release_one_session_SET :=

release_two_sessions_MODEL := release_protocol
release_two_sessions_SET := SESSIONS=2 GIVE_UPS=false WINDOW_UPDATES=false PAUSES=false EMULATOR_RESETS=false

# Two sessions with the requests, on a pool of RESERVE + 1 pages (protocol models, section Sizes)
release_two_sessions_give_ups_MODEL := release_protocol
release_two_sessions_give_ups_SET := SESSIONS=2 PAGES=3 WINDOW_UPDATES=false PAUSES=false

release_two_sessions_updates_MODEL := release_protocol
release_two_sessions_updates_SET := SESSIONS=2 PAGES=3 GIVE_UPS=false PAUSES=false

release_two_sessions_state_link_MODEL := release_protocol
release_two_sessions_state_link_SET := SESSIONS=2 PAGES=3 GIVE_UPS=false LOST_REPLIES=false

release_two_sessions_pauses_MODEL := release_protocol
release_two_sessions_pauses_SET := SESSIONS=2 GIVE_UPS=false WINDOW_UPDATES=false

scoreboard_pipeline_MODEL := scoreboard_pipeline
scoreboard_pipeline_SET :=

scoreboard_pipeline_two_stages_MODEL := scoreboard_pipeline
scoreboard_pipeline_two_stages_SET := LOOKUP_STAGES=2

link_walk_MODEL := link_walk
link_walk_SET :=

# RULE VARIANTS THAT MUST FAIL, WITH THE VERIFIER'S MESSAGE
MODEL_COUNTEREXAMPLES := repeat_unflagged no_reserve no_reserve_three_pages updates_past_half far_moves_from_pointer \
  reach_from_listed reach_without_listing fresh_clear_at_load session_write_in_ppdu no_win_start_write_back \
  write_back_margin_plus_one stale_read_cycle stale_use_cycle

repeat_unflagged_MODEL := release_protocol
repeat_unflagged_SET := REPEAT_FLAG=false
repeat_unflagged_EXPECT := the emulator received an MPDU that it already holds

no_reserve_MODEL := release_protocol
no_reserve_SET := $(release_two_sessions_SET) RESERVE_RULE=false
no_reserve_EXPECT := deadlock

no_reserve_three_pages_MODEL := release_protocol
no_reserve_three_pages_SET := $(release_two_sessions_SET) PAGES=3 RESERVE_RULE=false
no_reserve_three_pages_EXPECT := deadlock

updates_past_half_MODEL := release_protocol
updates_past_half_SET := UPDATES_PAST_HALF=true
updates_past_half_EXPECT := MPDU listed at the SN of one still waiting

far_moves_from_pointer_MODEL := release_protocol
far_moves_from_pointer_SET := RELEASE_FROM_OLDEST=false WINDOW_UPDATES=false
far_moves_from_pointer_EXPECT := MPDU released out of SN order

reach_from_listed_MODEL := release_protocol
reach_from_listed_SET := REACH_FROM_LISTED=true
reach_from_listed_EXPECT := invariant "every MPDU that the pointer passed is due for the release engine" failed

reach_without_listing_MODEL := release_protocol
reach_without_listing_SET := LISTING_REACH=false
reach_without_listing_EXPECT := MPDU released before it is due

fresh_clear_at_load_MODEL := scoreboard_pipeline
fresh_clear_at_load_SET := FRESH_CLEAR_AT_WRITE_BACK=false
fresh_clear_at_load_EXPECT := bitmap RAM read before it holds the last write-back

session_write_in_ppdu_MODEL := scoreboard_pipeline
session_write_in_ppdu_SET := SESSION_WRITES_BETWEEN_PPDUS=false
session_write_in_ppdu_EXPECT := load started from a lookup result that missed a write of its session

no_win_start_write_back_MODEL := scoreboard_pipeline
no_win_start_write_back_SET := WIN_START_WRITE_BACK=false
no_win_start_write_back_EXPECT := load started from a WinStart that lacks the last write-back

write_back_margin_plus_one_MODEL := scoreboard_pipeline
write_back_margin_plus_one_SET := WRITE_BACK_MARGIN=18
write_back_margin_plus_one_EXPECT := session entries sampled less than WRITE_BACK_MARGIN cycles after a write-back

stale_read_cycle_MODEL := link_walk
stale_read_cycle_SET := STALE_FROM_READ=false
stale_read_cycle_EXPECT := an MPDU dropped off the list

stale_use_cycle_MODEL := link_walk
stale_use_cycle_SET := STALE_IN_USE=false
stale_use_cycle_EXPECT := an MPDU dropped off the list

# VERIFIERS
# A run's constants are set in a copy of its model, which the checker turns into C.
define model_verifier
$(MODEL_OUT)/$(1): murphi/$($(1)_MODEL).m murphi/murphi.mk
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	cp murphi/$($(1)_MODEL).m $$@.m
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i -E "s/^(  $$$$name : )[^;]*;/\1$$$$value;/" $$@.m; \
	  grep -q -E "^  $$$$name : $$$$value;" $$@.m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --value-type int32_t --output $$@.c $$@.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_COUNTEREXAMPLES),$(eval $(call model_verifier,$(run))))

# RUNNING
# Each verifier runs for at most five minutes. A run passes when the verifier ends with no error and
# every cover is hit; its log keeps the counts and, on a failure, the trace.
model_summary = sed -n -E 's/^\t([0-9]+ states, [0-9]+ rules fired in [0-9]+s)\.$$/\1/p' $(1) | tail -n 1
model_message = awk '/error trace for the error:/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' $(1)

model: $(addprefix $(MODEL_OUT)/,$(MODEL_RUNS))
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_OUT)/$$run.log; \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$run > $$log 2>&1; \
	  code=$$?; \
	  counts=$$($(call model_summary,$$log)); \
	  if [ $$code -eq 124 ]; then \
	    echo "FAIL $$run: ran past $(MODEL_LIMIT) s"; status=1; \
	  elif [ $$code -eq 0 ] && grep -q 'No error found' $$log && ! grep -q 'not hit' $$log; then \
	    echo "PASS $$run: $$counts"; \
	  else \
	    echo "FAIL $$run: $$($(call model_message,$$log)) $$(grep 'not hit' $$log) ($$counts, see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

model-counterexamples: $(addprefix $(MODEL_OUT)/,$(MODEL_COUNTEREXAMPLES))
	@status=0; \
	$(foreach run,$(MODEL_COUNTEREXAMPLES), \
	  log=$(MODEL_OUT)/$(run).log; \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(run) > $$log 2>&1; \
	  code=$$?; \
	  message=$$($(call model_message,$$log)); \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && [ "$$message" = '$($(run)_EXPECT)' ]; then \
	    echo "FAILS AS EXPECTED $(run): $$message (trace in $$log)"; \
	  else \
	    echo "FAIL $(run): expected '$($(run)_EXPECT)', got '$$message' (exit $$code, see $$log)"; status=1; \
	  fi;) \
	exit $$status
