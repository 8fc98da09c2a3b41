# Release 2.0's routed levels timed at the 1.2 GHz grade's period (833 ps), included by the Makefile

STUDY       := $(ROOT)/build/study
comma       := ,
STUDY_SLICE := $(STUDY)/slice_1200
STUDY_TOP   := $(STUDY)/top_1200

.PHONY: speed-grade-study speed-grade-study-layouts speed-grade-study-signoff speed-grade-study-power speed-grade-study-flat \
  speed-grade-study-flat-fail timing-classes-fail

# No target here depends on a flow stage, so none of them can rebuild a layout.
speed-grade-study:
	$(MAKE) --no-print-directory speed-grade-study-layouts
	$(MAKE) --no-print-directory speed-grade-study-signoff
	$(MAKE) --no-print-directory speed-grade-study-power
	$(MAKE) --no-print-directory speed-grade-study-flat

speed-grade-study-layouts:
	@cd $(BUILD) && sha256sum --check --strict --quiet $(ROOT)/runs/release_2_0.sha256 \
	  || { echo "speed-grade-study: build/flow does not hold release 2.0's layouts (runs/release_2_0.sha256)"; exit 1; }
	@echo "speed-grade-study: build/flow holds release 2.0's layouts"

# The grade's sign-off of 2.0's layouts is expected to fail at 833 ps, so only
# a run that stops before its verdict stops the study.
define study_signoff
	mkdir -p $(STUDY)
	signoff run $(4)$(1)_1200.toml --only $(5) -j $(3) --out build/study/$(2) \
	  > $(STUDY)/$(2).log 2>&1; echo "rc=$$?" >> $(STUDY)/$(2).log
	cat $(STUDY)/$(2).log
	grep -q '^SIGNOFF ' $(STUDY)/$(2).log \
	  || { echo "speed-grade-study: the sign-off run in build/study/$(2) stopped before its verdict"; exit 1; }
endef

speed-grade-study-signoff: speed-grade-study-layouts
	$(call study_signoff,cdec_slice,slice_1200,4,signoff/,timing)
	$(call study_signoff,cdec_top,top_1200,8,signoff/,timing)

# Power and drop simulate the workload on the netlists, so they run with
# release 2.0's own RTL and testbench (commit 75f0669, from the repository's
# history), whose IDCODE is the netlists'. The configurations are the grade's
# with only the design description moved to that copy. The slice's power does
# not reach the top's figure, which takes a block's power only from a whole
# passing run of the block, so the block's power is the top's figure plus four
# times the slice's.
STUDY_SOURCES := $(STUDY)/sources
study_design = python3 -c 'import json, sys; level, prefix = sys.argv[1:]; \
  design = json.load(open(f"designs/{level}.json")); \
  design["files"] = [prefix + name for name in design["files"]]; \
  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
  json.dump(design, sys.stdout, indent=2)' $(1) $(STUDY_SOURCES)/src/

speed-grade-study-power: speed-grade-study-layouts
	rm -rf $(STUDY_SOURCES)
	mkdir -p $(STUDY_SOURCES)/src
	git archive --format=tar 75f0669 rtl tb models | tar -x -C $(STUDY_SOURCES)/src
	grep -q "IDCODE_VALUE = 32'h1CDE_C001" $(STUDY_SOURCES)/src/rtl/cdec_tap.sv
	for level in cdec_slice cdec_top; do \
	  $(call study_design,$$level) > $(STUDY_SOURCES)/$$level.json || exit 1; \
	  sed "s#^design = .*#design = \"build/study/sources/$$level.json\"#" signoff/$${level}_1200.toml \
	    > $(STUDY_SOURCES)/$${level}_1200.toml; \
	  grep -q "^design = \"build/study/sources/$$level.json\"" $(STUDY_SOURCES)/$${level}_1200.toml || exit 1; \
	done
	$(call study_signoff,cdec_slice,slice_1200_power,4,build/study/sources/,power$(comma)ir)
	$(call study_signoff,cdec_top,top_1200_power,4,build/study/sources/,power$(comma)ir)
	grep -q '^PASS  power' $(STUDY)/slice_1200_power.log
	grep -q '^PASS  power' $(STUDY)/top_1200_power.log

# Negative slack is expected at 833 ps. A session must still run to its end,
# print every figure and fail no check other than slack.
study_sessions_ended = \
  grep -q '^flat_timing .*: [0-9]* sessions in ' $(1)/summary.txt \
    || { echo "speed-grade-study: flat timing in $(1) stopped before its summary"; exit 1; }; \
  if grep -q 'figures missing' $(1)/summary.txt; then \
    echo "speed-grade-study: figures are missing in $(1)/summary.txt"; exit 1; \
  fi; \
  while read -r mode corner rest; do \
    log=$(1)/sessions/$${mode}_$$corner.log; \
    tail -n 1 $$log | grep -Eqx 'flat: (PASS|FAIL [0-9]+ checks)' \
      || { echo "speed-grade-study: the session in $$log did not run to its end"; exit 1; }; \
    if grep '^flat: FAIL ' $$log | grep -Ev '^flat: FAIL ((setup|hold) slack |boundary [a-z_]+ (setup|hold) slack |[0-9]+ checks$$)'; then \
      echo "speed-grade-study: $$log fails a check other than slack"; exit 1; \
    fi; \
  done < $(1)/sessions/sessions

# flat timing of a level from the study's sign-off runs, then its classes
define study_flat
	rm -rf $(STUDY)/flat_$(2)
	mkdir -p $(STUDY)/flat_$(2)
	MODES_FILE=$(ROOT)/signoff/$(1)_1200.modes.toml SLICE_SIGNOFF=$(STUDY_SLICE) TOP_SIGNOFF=$(STUDY_TOP) \
	  CHECK_LABEL=$(1)_1200 OUT=$(STUDY)/flat_$(2)/sessions ENDPOINTS=$(STUDY)/flat_$(2)/endpoints \
	  THREADS=$(THREADS) LAYOUT_EXE=$(LAYOUT_EXE) tools/flat_timing.sh $(1) > $(STUDY)/flat_$(2)/summary.txt 2>&1; \
	  echo "flat_timing.sh exit status $$?" >> $(STUDY)/flat_$(2)/summary.txt
	cat $(STUDY)/flat_$(2)/summary.txt
	$(call study_sessions_ended,$(STUDY)/flat_$(2))
	python3 scripts/timing_classes.py \
	  $$(awk '{ print "$(STUDY)/flat_$(2)/endpoints/" $$1 "_" $$2 ".tsv" }' $(STUDY)/flat_$(2)/sessions/sessions) \
	  > $(STUDY)/flat_$(2)/classes.txt 2>&1 || { cat $(STUDY)/flat_$(2)/classes.txt; exit 1; }
	cat $(STUDY)/flat_$(2)/classes.txt
endef

speed-grade-study-flat:
	$(call study_flat,cdec_slice,slice_1200)
	$(call study_flat,cdec_top,top_1200)

# A session log cut before its verdict must stop the study.
speed-grade-study-flat-fail:
	test -s $(STUDY)/flat_slice_1200/summary.txt
	rm -rf $(STUDY)/flat_case
	cp -r $(STUDY)/flat_slice_1200 $(STUDY)/flat_case
	sed -i '$$d' $(STUDY)/flat_case/sessions/func_SS.log
	if ( $(call study_sessions_ended,$(STUDY)/flat_case) ) > $(STUDY)/flat_case/check.log 2>&1; then \
	  echo "speed-grade-study-flat-fail: the cut session passed"; exit 1; \
	fi
	cat $(STUDY)/flat_case/check.log
	grep -q 'func_SS.log did not run to its end' $(STUDY)/flat_case/check.log

# The classifier must stop on a broken line, on a list shorter than its
# header says, on an empty file and on a missing one, each read after a good list.
timing_classes_cases = broken_line:'cannot parse' missing_lines:'the header expects' empty:'is empty' \
  missing:'cannot read'
timing-classes-fail:
	mkdir -p $(STUDY)/timing_classes_case
	python3 scripts/timing_classes.py tests/cases/timing_classes_good.tsv > $(STUDY)/timing_classes_case/good.log
	for entry in $(timing_classes_cases); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  log=$(STUDY)/timing_classes_case/$$name.log; \
	  if python3 scripts/timing_classes.py tests/cases/timing_classes_good.tsv tests/cases/timing_classes_$$name.tsv \
	      > $$log 2>&1; then \
	    echo "timing-classes-fail: the case $$name passed"; exit 1; \
	  fi; \
	  cat $$log; \
	  grep -q "^timing_classes: FAIL .*$$message" $$log || { echo "timing-classes-fail: $$name failed for another reason"; exit 1; }; \
	done
	@echo "timing-classes-fail: every case fails as it must"
