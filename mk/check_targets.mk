# Targets that sign-off does not judge: SLVT share, lane utilization, outline,
# channels, IR margin per rail, and SRAM power against the specification's

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TARGETS_SCRIPT = $(TARGETS_ROOT)/checks/targets/targets.py
TARGETS_LIMITS = $(TARGETS_ROOT)/signoff/dcmp_lane.limits.toml
TARGETS_DIR = $(TARGETS_ROOT)/build/checks/targets

.PHONY: check-targets check-targets-bad

check-targets:
	@mkdir -p $(TARGETS_DIR)
	openroad -python -exit $(TARGETS_SCRIPT) $(TARGETS_ROOT)/build $(TARGETS_LIMITS) | tee $(TARGETS_DIR)/result.txt; \
	  exit $${PIPESTATUS[0]}

# The same check with the lane's VDDL drop raised to 2% in a copy of its
# sign-off report must fail on IR VDDL.
check-targets-bad:
	@rm -rf $(TARGETS_DIR)/bad && mkdir -p $(TARGETS_DIR)/bad/signoff/dcmp_lane/power $(TARGETS_DIR)/bad/signoff/dcmp
	ln -s $(TARGETS_ROOT)/build/flow $(TARGETS_DIR)/bad/flow
	cp $(TARGETS_ROOT)/build/signoff/dcmp/report.json $(TARGETS_DIR)/bad/signoff/dcmp/
	cp $(TARGETS_ROOT)/build/signoff/dcmp_lane/power/instances.tsv $(TARGETS_DIR)/bad/signoff/dcmp_lane/power/
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDDL"]; \
	  assert items, "no drop/VDDL item"; \
	  items[0]["text"] = re.sub(r"^\s*[0-9.]+ %", "2.0 %", items[0]["text"]); \
	  json.dump(report, open(sys.argv[2], "w"))' \
	  $(TARGETS_ROOT)/build/signoff/dcmp_lane/report.json $(TARGETS_DIR)/bad/signoff/dcmp_lane/report.json
	@if openroad -python -exit $(TARGETS_SCRIPT) $(TARGETS_DIR)/bad $(TARGETS_LIMITS) > $(TARGETS_DIR)/bad/result.txt; then \
	  echo "check-targets-bad: the check passed with a 2% lane drop" >&2; exit 1; \
	elif ! grep -q "^FAIL IR VDDL" $(TARGETS_DIR)/bad/result.txt; then \
	  echo "check-targets-bad: the check failed for another reason" >&2; cat $(TARGETS_DIR)/bad/result.txt; exit 1; \
	fi
	@grep "^FAIL" $(TARGETS_DIR)/bad/result.txt; echo "check-targets-bad: failed as it must"

# The lane utilization rule on lane-route-5's routed lane (55.9%) must fail:
# the check was one-sided and passed it (finding C-5).
.PHONY: check-targets-selftest
check-targets-selftest:
	openroad -python -exit $(TARGETS_SCRIPT) --self-test
