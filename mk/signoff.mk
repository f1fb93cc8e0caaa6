# Sign-off of both levels from the routed databases, and the project's own
# checks. Each step records its exit status under build/signoff/status, and
# the summary fails if any step failed, so that one failing step does not
# hide the rest (run with make -k).

SIGNOFF_JOBS ?= 6
# More arguments for both runs: SIGNOFF_ARGS=--record writes a run's figures
# to runs/signoff.csv, which a level's first run must do and a change of
# figures calls for
SIGNOFF_ARGS ?=
SIGNOFF_STATUS = $(DCMP_ROOT)/build/signoff/status

# $(call record,name,command)
define record
	@mkdir -p $(SIGNOFF_STATUS)
	@set -o pipefail; ( $(2) ) 2>&1 | tee $(SIGNOFF_STATUS)/$(1).log; \
	  status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1).status; \
	  echo "$(1): exit $$status"; exit $$status
endef

.PHONY: signoff signoff-lane signoff-top signoff-checks signoff-summary

signoff-lane: $(FLOW_BUILD)/dcmp_lane/handoff.stamp
	$(call record,signoff-lane,cd $(DCMP_ROOT) && signoff run signoff/dcmp_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

# The top's check of levels reads the lane's run
signoff-top: $(FLOW_BUILD)/dcmp/final.stamp | signoff-lane
	$(call record,signoff-top,cd $(DCMP_ROOT) && signoff run signoff/dcmp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

OWN_CHECKS = check-scan check-power-off check-reset-x check-flat-timing check-targets
$(addprefix signoff-,$(OWN_CHECKS)): signoff-%: $(FLOW_BUILD)/dcmp/final.stamp | signoff-top
	$(call record,$*,$(MAKE) --no-print-directory $*)

signoff-checks: $(addprefix signoff-,$(OWN_CHECKS))

signoff-summary:
	@for step in signoff-lane signoff-top $(OWN_CHECKS); do \
	  if [ -f $(SIGNOFF_STATUS)/$$step.status ]; then \
	    echo "$$step: exit $$(cat $(SIGNOFF_STATUS)/$$step.status), $$(tail -1 $(SIGNOFF_STATUS)/$$step.log)"; \
	  else \
	    echo "$$step: did not run"; \
	  fi; \
	done
	@for step in signoff-lane signoff-top $(OWN_CHECKS); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$step.status 2>/dev/null)" = 0 || exit 1; \
	done

signoff:
	rm -rf $(SIGNOFF_STATUS)
	-$(MAKE) --no-print-directory -k signoff-lane signoff-top signoff-checks
	$(MAKE) --no-print-directory signoff-summary
