# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_DIR := build/ci

.PHONY: ci ci-lock ci-model ci-units ci-bench ci-flow ci-equiv ci-early ci-floorplan
.PHONY: unit-bank unit-top unit-ctl unit-front unit-back unit-formal

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
unit-bank: bank-idle
	@LINT_RTL="$(LINT_RTL)" SIM_RTL="$(SIM_RTL)" bash tests/bank/run.sh

unit-top: top-mark top-hold top-merge

unit-ctl:
	@LINT_RTL="$(LINT_RTL)" SIM_RTL="$(SIM_RTL)" python3 tests/ctl/run_ctl_test.py

unit-front:
	@mkdir -p $(CI_DIR)
	@$(subst {files},tests/front/files.f,$(subst {top},zrop_front_tb,$(SIM_RTL))) --seed 1 \
	  > $(CI_DIR)/unit_front.log 2>&1 || { tail -n 20 $(CI_DIR)/unit_front.log; exit 1; }
	@grep -qx "PASS zrop_front_tb" $(CI_DIR)/unit_front.log || { tail -n 20 $(CI_DIR)/unit_front.log; exit 1; }

unit-back:
	@LINT_RTL="$(LINT_RTL)" SIM_RTL="$(SIM_RTL)" $(MAKE) -s -C tests/back all > /dev/null
	@grep -qx "1 passed, 0 failed" build/back_rtl/sim_1.log

unit-formal:
	@bash tests/formal/run.sh

# ----------------------------------------------------------------------------
# Groups of checks
# ----------------------------------------------------------------------------
ci-lock:
	@signoff lock

ci-model:
	@python3 tests/test_model.py

ci-units: unit-bank unit-top unit-ctl unit-front unit-back unit-formal
	@python3 tests/test_check_floorplan.py
	@python3 tests/test_signoff_scripts.py
	@python3 tests/test_release_floorplan.py
	@python3 tests/test_base_digest.py

# Both levels share the top-level bench, which tests every bank copy where
# it stands. The bench does not depend on the grade, so it runs under the
# 1.1 GHz configurations alone.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
ci-bench:
	@signoff run signoff/zrop.toml --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/zrop
	@signoff run signoff/zrop_bank.toml --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/zrop_bank

ci-flow: bank-gpl top-gpl

ci-equiv: bank-equiv

# The top's early run reads the bank's views that its placement read: the
# routed hand-off once it exists, else those written from the placed bank,
# so that paths into the banks are judged on a fresh checkout too.
# Each configuration that CI places gets its early run, both grades.
ci-early: bank-gpl top-gpl
	@for config in zrop_bank_1200 zrop_bank; do \
	  signoff run signoff/$$config.toml --early $(bank_DIR)/3_1_gpl.def --out $(CI_DIR)/$${config}_early || exit 1; \
	done
	@for config in zrop_1200 zrop; do \
	  signoff run signoff/$$config.toml --early $(top_DIR)/3_1_gpl.def -D bank_views=$(BANK_VIEWS) --out $(CI_DIR)/$${config}_early || exit 1; \
	done

ci-floorplan: bank-gpl top-gpl
	@$(MAKE) -s check-floorplan-bank CHECK_BANK_DEF=$(bank_DIR)/3_1_gpl.def
	@$(MAKE) -s check-floorplan-top CHECK_TOP_DEF=$(top_DIR)/3_1_gpl.def

# ----------------------------------------------------------------------------
# All groups
# ----------------------------------------------------------------------------
# Every group runs even when an earlier one fails, and the closing line
# counts them.
CI_GROUPS := ci-lock ci-model ci-units ci-bench ci-flow ci-equiv ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	  echo "=== $$group"; start=$$(date +%s); \
	  if $(MAKE) -s $$group; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "=== $$group $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
