# ============================================================================
# release.mk
# Register-by-register comparison with release 1.4.1
# ============================================================================

# Included after tools/tools.mk and flow/flow.mk, whose kit paths, RTL list
# and synthesis rule it uses

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# Release 1.4.1 holds its RTL as released, so no patch applies. A release
# rebuilt from patches lists them here, in the order they apply.
RELEASE_NAME    := release 1.4.1
RELEASE_COMMIT  := 81715ad
RELEASE_PATCHES :=

RELEASE_BUILD     := build/equiv_release
RELEASE_REFERENCE := $(RELEASE_BUILD)/reference

# A folder of SystemVerilog files compared with the release, and the build
# folder and list of expected differences of that comparison
RELEASE_CANDIDATE ?= rtl
RELEASE_RUN       ?= $(RELEASE_BUILD)/head
RELEASE_EXPECTED  ?= tests/cases/equiv_release/expected.tsv
RELEASE_THREADS   ?= 4

# Both sides are synthesized without inferred clock gates, so that every
# register keeps its own name and clock
RELEASE_SYNTH = CLOCK_GATING=0 SYNTH_WORDS=1 FLOW_THREADS=$(RELEASE_THREADS)

# The revision constant is the one intended difference, so the reference
# copy takes the candidate's value
REVISION_LINE := localparam logic \[15:0\] REVISION_VALUE *= *16'h[0-9A-Fa-f]*;

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: equiv-release-source equiv-release equiv-release-test

equiv-release-source:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "equiv-release: commit $(RELEASE_COMMIT) of $(RELEASE_NAME) is not in this clone; fetch the full history (git fetch --unshallow)"; exit 1; }
	@rm -rf $(RELEASE_REFERENCE)/source
	@mkdir -p $(RELEASE_REFERENCE)/source
	@git archive $(RELEASE_COMMIT) rtl $(RELEASE_PATCHES) | tar -x -C $(RELEASE_REFERENCE)/source
	@for patch_file in $(RELEASE_PATCHES); do \
	  patch -p1 -d $(RELEASE_REFERENCE)/source --force --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	    < $(RELEASE_REFERENCE)/source/$$patch_file \
	    || { echo "equiv-release: $$patch_file of $(RELEASE_COMMIT) does not apply"; exit 1; }; \
	done
	@value=$$(grep -ho "$(REVISION_LINE)" $(RELEASE_CANDIDATE)/reg_file.sv | grep -o "16'h[0-9A-Fa-f]*"); \
	if [ $$(echo "$$value" | grep -c .) -ne 1 ]; then \
	  echo "equiv-release: no single REVISION_VALUE in $(RELEASE_CANDIDATE)/reg_file.sv"; exit 1; \
	fi; \
	target=$(RELEASE_REFERENCE)/source/rtl/reg_file.sv; \
	if [ $$(grep -c "$(REVISION_LINE)" $$target) -ne 1 ]; then \
	  echo "equiv-release: no single REVISION_VALUE in $(RELEASE_NAME)'s reg_file.sv"; exit 1; \
	fi; \
	sed -i "s/\(REVISION_VALUE *= *\)16'h[0-9A-Fa-f]*;/\1$$value;/" $$target; \
	echo "equiv-release: $(RELEASE_NAME) rebuilt from $(RELEASE_COMMIT), REVISION_VALUE set to $$value"

equiv-release: equiv-release-source
	@files=$$(ls $(RELEASE_REFERENCE)/source/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '); \
	$(MAKE) --no-print-directory synth BUILD_DIR=$(RELEASE_REFERENCE) RTL_FILES="$$files" $(RELEASE_SYNTH) > /dev/null
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(RELEASE_RUN) \
	  RTL_FILES="$(sort $(wildcard $(RELEASE_CANDIDATE)/*.sv))" $(RELEASE_SYNTH) > /dev/null
	@status=0; \
	RELEASE_DIR=$$(realpath $(RELEASE_RUN))/compare \
	  REFERENCE_WORDS=$$(realpath $(RELEASE_REFERENCE))/synth/words.v \
	  REFERENCE_REMOVED=$$(realpath $(RELEASE_REFERENCE))/synth/removed.tsv \
	  CANDIDATE_NETLIST=$$(realpath $(RELEASE_RUN))/synth/$(DESIGN).v \
	  CANDIDATE_REMOVED=$$(realpath $(RELEASE_RUN))/synth/removed.tsv \
	  DESIGN_TOP=$(DESIGN) SRAM_NAME=$(SRAM_NAME) EQUIV_THREADS=$(RELEASE_THREADS) \
	  EQUIVALENCE_BUDGET=$(RELEASE_EQUIVALENCE_BUDGET) \
	  $(CHECK_RELEASE_EQUIVALENCE) || status=$$?; \
	compare=$(RELEASE_RUN)/compare; \
	if [ ! -s $$compare/points.tsv ]; then echo "equiv-release: FAIL, no compare points"; exit 1; fi; \
	[ -s $$compare/proof.txt ] || echo "not run" > $$compare/proof.txt; \
	python3 scripts/release_diff.py --points $$compare/points.tsv --expected $(RELEASE_EXPECTED) \
	  --proof $$compare/proof.txt | tee $$compare/result.txt; \
	exit $$status

# Each case is a patch on a copy of the RTL, or none, with its own list of
# expected differences, and must pass or fail naming the given point
RELEASE_CASES := tests/cases/equiv_release/cases.tsv

equiv-release-test:
	@python3 scripts/release_cases.py --cases $(RELEASE_CASES) --build $(CHECKS_DIR)/equiv_release

# ----------------------------------------------------------------------------
# Lockstep with release 1.4.1
# ----------------------------------------------------------------------------

# Release 1.4.1's RTL, its modules renamed with the suffix _mutant, runs
# beside the head's block through every testbench run, and every output is
# compared in every cycle once both resets have been applied. The register
# comparison above shows which registers changed, this shows that no port
# did. Both copies run at each LANES value below, each in its own folder.
# The test leaves release 1.4.1's REVISION at its own value, which every
# read of REVISION must show.
RELEASE_LANES        := 2 4
RELEASE_LOCKSTEP_DIR := $(RELEASE_BUILD)/lockstep

# A LANES value whose script leaves no summary line did not run, and fails
define release_lockstep
rm -rf $(1) && mkdir -p $(1)/source && cp -r $(RELEASE_REFERENCE)/source/rtl $(1)/source/; \
$(2) \
sed -E -i 's/\b($(MUTANT_MODULES))\b/\1_mutant/g' $(1)/source/rtl/*.sv; \
mutant="$$(ls $(1)/source/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')"; \
status=0; \
for lanes in $(RELEASE_LANES); do \
  CHECKS_DIR=$(1)/lanes_$$lanes python3 scripts/simulate.py mutant-lockstep $(SIMULATION_OPTIONS) \
    --lanes $$lanes --mutant-rtl "$$mutant" || status=1; \
done; \
for lanes in $(RELEASE_LANES); do \
  line=$$(grep -h "^mutant-lockstep: LANES $$lanes, [0-9]* runs, " $(1)/lanes_$$lanes/mutant_lockstep.rpt 2>/dev/null | tail -1 || true); \
  if [ -n "$$line" ]; then \
    echo "release-lockstep: $${line#mutant-lockstep: }"; \
  else \
    echo "release-lockstep: LANES $$lanes did not run, see $(1)/lanes_$$lanes"; status=1; \
  fi; \
done; \
if [ $$status -ne 0 ]; then \
  echo "release-lockstep: FAIL, $(RELEASE_NAME) differed or a run failed at LANES $(RELEASE_LANES)"; exit 1; \
fi; \
echo "release-lockstep: PASS, no output of $(RELEASE_NAME) differed at LANES $(RELEASE_LANES)"
endef

.PHONY: release-lockstep release-lockstep-test

release-lockstep: equiv-release-source
	@$(call release_lockstep,$(RELEASE_LOCKSTEP_DIR),)

# Every LANES value must find the release's own REVISION
release-lockstep-test: equiv-release-source
	@own=$$(git show $(RELEASE_COMMIT):rtl/reg_file.sv | grep -o "$(REVISION_LINE)" | grep -o "16'h[0-9A-Fa-f]*" || true); \
	if [ $$(echo "$$own" | grep -c .) -ne 1 ]; then \
	  echo "FAIL no single REVISION_VALUE in $(RELEASE_NAME)'s reg_file.sv"; exit 1; \
	fi; \
	status=0; \
	( $(call release_lockstep,$(RELEASE_LOCKSTEP_DIR)_test,sed -i "s/\(REVISION_VALUE *= *\)16'h[0-9A-Fa-f]*;/\1$$own;/" $(RELEASE_LOCKSTEP_DIR)_test/source/rtl/reg_file.sv;) ) \
	  > $(RELEASE_BUILD)/lockstep_test.log 2>&1 || status=$$?; \
	head=$$(grep -ho "$(REVISION_LINE)" rtl/reg_file.sv | grep -o "16'h[0-9A-Fa-f]*"); \
	missed=0; \
	for lanes in $(RELEASE_LANES); do \
	  report=$(RELEASE_LOCKSTEP_DIR)_test/lanes_$$lanes/mutant_lockstep.rpt; \
	  runs=$$(grep -Ec "^  .* compared, [1-9][0-9]* differed" $$report 2>/dev/null || true); \
	  if [ $$status -ne 0 ] && [ "$${runs:-0}" -gt 0 ]; then \
	    echo "ok   LANES $$lanes, REVISION 0x$${own#*h} beside 0x$${head#*h}: $$runs of the runs differed"; \
	  else \
	    echo "FAIL LANES $$lanes, REVISION 0x$${own#*h} beside 0x$${head#*h}: the lockstep run found no difference, see $(RELEASE_BUILD)/lockstep_test.log"; missed=1; \
	  fi; \
	done; \
	exit $$missed
