# Sign-off of both levels from the routed databases, and the project's own
# checks. Each step records its exit status under build/signoff/status and
# succeeds, so that the steps after it still run, and the summary fails if
# any step failed; a failing sign-off does not keep the own checks from
# running. signoff-lane and signoff-top alone exit with their step's status.

SIGNOFF_JOBS ?= 6
# More arguments for both runs: SIGNOFF_ARGS=--record writes a run's figures
# to runs/signoff.csv, which a level's first run must do and a change of
# figures calls for
SIGNOFF_ARGS ?=
SIGNOFF_STATUS = $(DCMP_ROOT)/build/signoff/status

# $(call record,name,command): the command's log and exit status are kept,
# and the step succeeds
define record
	@mkdir -p $(SIGNOFF_STATUS)
	@set -o pipefail; ( $(2) ) 2>&1 | tee $(SIGNOFF_STATUS)/$(1).log; \
	  status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1).status; \
	  echo "$(1): exit $$status"
endef

.PHONY: signoff signoff-lane signoff-top signoff-lane-run signoff-top-run signoff-checks signoff-summary

signoff-lane-run: $(FLOW_BUILD)/dcmp_lane/handoff.stamp
	$(call record,signoff-lane,cd $(DCMP_ROOT) && signoff run signoff/dcmp_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

# The top's check of levels reads the lane's run
signoff-top-run: $(FLOW_BUILD)/dcmp/final.stamp | signoff-lane-run
	$(call record,signoff-top,cd $(DCMP_ROOT) && signoff run signoff/dcmp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

signoff-lane signoff-top: %: %-run
	@exit $$(cat $(SIGNOFF_STATUS)/$*.status)

# The netlist checks read only the final netlists and run beside the top's
# sign-off; flat timing waits for it, to stay clear of its memory, and the
# targets read its reports.
NETLIST_CHECKS = check-scan check-power-off check-reset-x
REPORT_CHECKS = check-flat-timing check-targets
OWN_CHECKS = $(NETLIST_CHECKS) $(REPORT_CHECKS)
$(addprefix signoff-,$(NETLIST_CHECKS)): signoff-%: $(FLOW_BUILD)/dcmp/final.stamp | signoff-lane-run
	$(call record,$*,$(MAKE) --no-print-directory $*)
$(addprefix signoff-,$(REPORT_CHECKS)): signoff-%: $(FLOW_BUILD)/dcmp/final.stamp | signoff-top-run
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
	-$(MAKE) --no-print-directory -k signoff-lane-run signoff-top-run signoff-checks
	$(MAKE) --no-print-directory signoff-summary
