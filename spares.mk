# Spare-cell check of the routed levels, included by the Makefile

SPARE_OUT := $(ROOT)/build/own_checks/spares
spare_figures := '^(groups|cells|tied|unconnected|spare|used|tie|full|partial|registers|worst|farther registers|unchanged|FAIL)'

# $(1): level, $(2): plan, $(3): routed DEF, $(4): table
spare_check = SPARE_PLAN=$(2) SPARE_VARS=$(call objects,$(1))/vars.tcl SPARE_DEF=$(3) \
  SPARE_PLACED_DEF=$(call results,$(1))/3_place.def SPARE_TABLE=$(4) \
  openroad -exit -no_init -threads $(OWN_CHECK_THREADS) $(ROOT)/scripts/spare_check.tcl

.PHONY: spare-check-cdec_slice spare-check-cdec_top spare-check-fail
spare-check-cdec_slice spare-check-cdec_top: spare-check-%: $(BUILD)/%/final.done
	mkdir -p $(SPARE_OUT)
	$(call spare_check,$*,$(ROOT)/flow/$*/spare_plan.tcl,$(call results,$*)/6_final.def,$(SPARE_OUT)/$*.tsv) \
	  > $(SPARE_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -E $(spare_figures) $(SPARE_OUT)/$*.log; \
	test $$status -eq 0

# Every case edits the routed slice's DEF (spare_def_*) or its plan
# (spare_plan_*), and the check must fail on it with the line the case's
# first comment gives.
spare-check-fail: $(BUILD)/cdec_slice/final.done
	rm -rf $(SPARE_OUT)/fail
	mkdir -p $(SPARE_OUT)/fail
	for case in $(ROOT)/tests/cases/spare_def_*.sed $(ROOT)/tests/cases/spare_plan_*.sed; do \
	  name=$$(basename $$case .sed); \
	  plan=$(ROOT)/flow/cdec_slice/spare_plan.tcl; \
	  def=$(call results,cdec_slice)/6_final.def; \
	  case $$name in \
	    spare_def_*) original=$$def; def=$(SPARE_OUT)/fail/$$name.def; edited=$$def ;; \
	    *) original=$$plan; plan=$(SPARE_OUT)/fail/$$name.tcl; edited=$$plan ;; \
	  esac; \
	  sed -f $$case $$original > $$edited; \
	  if cmp -s $$original $$edited; then echo "spare_check: $$name changed nothing"; exit 1; fi; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "spare_check: $$name gives no expected line"; exit 1; }; \
	  if $(call spare_check,cdec_slice,$$plan,$$def,$(SPARE_OUT)/fail/$$name.tsv) > $(SPARE_OUT)/fail/$$name.log 2>&1; then \
	    echo "spare_check: $$name passed"; exit 1; \
	  fi; \
	  grep -F -- "$$expect" $(SPARE_OUT)/fail/$$name.log > /dev/null \
	    || { echo "spare_check: $$name failed without \"$$expect\""; grep FAIL $(SPARE_OUT)/fail/$$name.log; exit 1; }; \
	  echo "$$name: $$(grep -c '^FAIL' $(SPARE_OUT)/fail/$$name.log) FAIL lines, among them:"; \
	  grep -F -m 1 -- "$$expect" $(SPARE_OUT)/fail/$$name.log; \
	done
	rm -f $(SPARE_OUT)/fail/*.def

# The ECO'd top is held to the top's plan and to release 2.0's placed DEF, and
# each spare that the ECO's table lists to the nets that the table gives.
# $(1): ECO DEF, $(2): table of used spares, $(3): group table, $(4): plan
spare_check_eco = SPARE_PLAN=$(4) SPARE_VARS=$(ECO_OBJECTS)/vars.tcl SPARE_DEF=$(1) \
  SPARE_PLACED_DEF=$(ECO_TOP_PLACED) SPARE_USED=$(2) SPARE_TABLE=$(3) \
  openroad -exit -no_init -threads $(OWN_CHECK_THREADS) $(ROOT)/scripts/spare_check.tcl
spare_eco_inputs = $(ECO_RESULTS)/7_eco.def $(ECO_OBJECTS)/vars.tcl $(ECO_TOP_PLACED) $(ECO_SPARES_USED)

.PHONY: spare-check-cdec_top-eco spare-check-cdec_top-eco-fail
spare-check-cdec_top-eco:
	$(call eco_inputs,$(spare_eco_inputs))
	mkdir -p $(SPARE_OUT)
	$(call spare_check_eco,$(ECO_RESULTS)/7_eco.def,$(ECO_SPARES_USED),$(SPARE_OUT)/cdec_top-eco.tsv,$(ROOT)/flow/cdec_top/spare_plan.tcl) \
	  > $(SPARE_OUT)/cdec_top-eco.log 2>&1; \
	status=$$?; \
	grep -E $(spare_figures) $(SPARE_OUT)/cdec_top-eco.log; \
	test $$status -eq 0

# Every case edits the ECO's table of used spares (spare_used_*), its DEF
# (spare_eco_def_*) or the top's plan (spare_eco_plan_*), and the check must
# fail on it with the line that the case's first comment gives.
spare-check-cdec_top-eco-fail:
	$(call eco_inputs,$(spare_eco_inputs))
	rm -rf $(SPARE_OUT)/fail-eco
	mkdir -p $(SPARE_OUT)/fail-eco
	for case in $(ROOT)/tests/cases/spare_used_*.sed $(ROOT)/tests/cases/spare_eco_*.sed; do \
	  name=$$(basename $$case .sed); \
	  used=$(ECO_SPARES_USED); \
	  def=$(ECO_RESULTS)/7_eco.def; \
	  plan=$(ROOT)/flow/cdec_top/spare_plan.tcl; \
	  case $$name in \
	    spare_used_*) original=$$used; used=$(SPARE_OUT)/fail-eco/$$name.used.tsv; edited=$$used ;; \
	    spare_eco_def_*) original=$$def; def=$(SPARE_OUT)/fail-eco/$$name.def; edited=$$def ;; \
	    *) original=$$plan; plan=$(SPARE_OUT)/fail-eco/$$name.tcl; edited=$$plan ;; \
	  esac; \
	  sed -f $$case $$original > $$edited; \
	  if cmp -s $$original $$edited; then echo "spare_check: $$name changed nothing"; exit 1; fi; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "spare_check: $$name gives no expected line"; exit 1; }; \
	  if $(call spare_check_eco,$$def,$$used,$(SPARE_OUT)/fail-eco/$$name.tsv,$$plan) > $(SPARE_OUT)/fail-eco/$$name.log 2>&1; then \
	    echo "spare_check: $$name passed"; exit 1; \
	  fi; \
	  grep -F -- "$$expect" $(SPARE_OUT)/fail-eco/$$name.log > /dev/null \
	    || { echo "spare_check: $$name failed without \"$$expect\""; grep FAIL $(SPARE_OUT)/fail-eco/$$name.log; exit 1; }; \
	  echo "$$name: $$(grep -c '^FAIL' $(SPARE_OUT)/fail-eco/$$name.log) FAIL lines, among them:"; \
	  grep -F -m 1 -- "$$expect" $(SPARE_OUT)/fail-eco/$$name.log; \
	done
	rm -f $(SPARE_OUT)/fail-eco/*.def
