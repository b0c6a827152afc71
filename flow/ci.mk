# CI schedule of make test

CI_DIR := $(BUILD)/ci
CI_JOBS := 5
CI_SIGNOFF_JOBS_TOP := 4
CI_SIGNOFF_JOBS_PARTITION := 3
CI_SIGNOFF_JOBS_LAYOUT := 6

# every step, in the order of the summary
CI_ALL := check-design-partition check-design-top sim-sweep sim-gates sim-gates-selftest \
  fault-bench-short check-power-up synth-partition synth-top layout-partition layout-top-place \
  layout-top place-reports check-layout-partition check-layout-top early check-floorplan \
  check-targets-selftest check-scan check-xprop equiv-partition equiv-top eco-top check-design-grade \
  sim-grade-handshake sim-grade-handshake-selftest check-reset-crossings check-reset-crossings-selftest
CI_STEPS ?= $(CI_ALL)

# lanes
# The steps of a lane run one after another and the lanes side by side. The
# lanes' threads add up to about 15 cores while the layout runs: 8 for place
# and route (PNR_THREADS, as in a release), 4 and 3 for sign-off's source
# checks, 1 to 4 for synthesis of the top, equivalence and the simulations.
# After the top's layout, its layout checks (6) run beside the ECO's
# rehearsal and self-tests, then the route trials and pictures (8).
CI_LANE_LAYOUT := synth-partition layout-partition layout-top-place layout-top check-layout-top
CI_LANE_REPORTS := layout-top eco-top place-reports check-floorplan check-targets-selftest
CI_LANE_SOURCES := check-design-top check-design-grade
CI_LANE_PARTITION := check-design-partition check-layout-partition early check-scan
CI_LANE_SIM := synth-top equiv-partition equiv-top sim-sweep sim-gates sim-gates-selftest \
  fault-bench-short check-power-up check-xprop sim-grade-handshake sim-grade-handshake-selftest \
  check-reset-crossings check-reset-crossings-selftest

# $(1) step, $(2) make goals and pinned variables, $(3) steps whose output it reads
# Each step's make starts without this make's flags, so that it runs serially,
# exactly as make STEP would.
define ci_step
.PHONY: ci-$(1)
ci-$(1): $(addprefix ci-,$(3))
	@MAKEFLAGS= CI_DIR=$(CI_DIR) bash flow/ci_step.sh $(1) "$(3)" \
	  $(MAKE) --no-print-directory $(2) $(MAKEOVERRIDES)
endef

$(eval $(call ci_step,check-design-partition,check-design-partition SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS_PARTITION),))
$(eval $(call ci_step,check-design-top,check-design-top SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS_TOP),))
$(eval $(call ci_step,sim-sweep,sim-sweep,))
$(eval $(call ci_step,sim-gates,sim-gates,))
$(eval $(call ci_step,sim-gates-selftest,sim-gates-selftest,))
$(eval $(call ci_step,fault-bench-short,fault-bench-short,))
$(eval $(call ci_step,check-power-up,check-power-up,))
$(eval $(call ci_step,synth-partition,synth-partition,))
$(eval $(call ci_step,synth-top,synth-top,))
$(eval $(call ci_step,layout-partition,mbf_partition-final,synth-partition))
$(eval $(call ci_step,layout-top-place,$(PNR_DIR)/mbf_top/5_place.odb,layout-partition synth-top))
$(eval $(call ci_step,layout-top,mbf_top-final,layout-top-place))
$(eval $(call ci_step,place-reports,pnr-place,layout-top-place))
$(eval $(call ci_step,check-layout-partition,check-layout-partition SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS_PARTITION),layout-partition))
$(eval $(call ci_step,check-layout-top,check-layout-top SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS_LAYOUT),layout-top))
$(eval $(call ci_step,early,early SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS_PARTITION),layout-top-place))
$(eval $(call ci_step,check-floorplan,check-floorplan,layout-top))
$(eval $(call ci_step,check-targets-selftest,check-targets-selftest,layout-top))
$(eval $(call ci_step,check-scan,check-scan,layout-top-place))
$(eval $(call ci_step,check-xprop,check-xprop,))
$(eval $(call ci_step,equiv-partition,equiv-partition,synth-partition))
$(eval $(call ci_step,equiv-top,equiv-top,synth-top))
$(eval $(call ci_step,eco-top,eco-selftest check-eco-held,layout-top))
$(eval $(call ci_step,check-design-grade,check-design-grade SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS_TOP),))
$(eval $(call ci_step,sim-grade-handshake,sim-grade-handshake,))
$(eval $(call ci_step,sim-grade-handshake-selftest,sim-grade-handshake-selftest,))
$(eval $(call ci_step,check-reset-crossings,check-reset-crossings,synth-top))
$(eval $(call ci_step,check-reset-crossings-selftest,check-reset-crossings-selftest,synth-top))

# Lanes keep only the steps that run, so that a subset of CI_STEPS pulls in
# no more than the steps it reads from.
ci_lane = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): | ci-$(word 1,$(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
ci_running = $(filter $(CI_STEPS),$(1))
$(call ci_lane,$(call ci_running,$(CI_LANE_LAYOUT)))
$(call ci_lane,$(call ci_running,$(CI_LANE_REPORTS)))
$(call ci_lane,$(call ci_running,$(CI_LANE_SOURCES)))
$(call ci_lane,$(call ci_running,$(CI_LANE_PARTITION)))
$(call ci_lane,$(call ci_running,$(CI_LANE_SIM)))

.PHONY: ci-steps
ci-steps: $(addprefix ci-,$(CI_STEPS))
	@:

# The summary counts every step of CI_STEPS and every step pulled in by one;
# a step without a result has not run and counts as failed.
.PHONY: test
test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@echo "CI steps in $(CI_JOBS) lanes, logs in $(CI_DIR)"
	@$(MAKE) --no-print-directory -j $(CI_JOBS) -Otarget ci-steps || true
	@passed=0; failed=0; failures=""; \
	for step in $(CI_ALL); do \
	  result=$(CI_DIR)/$$step.result; \
	  case " $(CI_STEPS) " in *" $$step "*) ;; *) [ -f $$result ] || continue ;; esac; \
	  if [ "$$(cut -d' ' -f1 $$result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; \
	    [ -f $$result ] || echo "FAIL  $$step: did not run"; fi; \
	done; \
	wall=$$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )); \
	echo "wall time $$((wall / 60)) min $$((wall % 60)) s"; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
