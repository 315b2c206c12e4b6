# Release 1.1 tile against the current tile

COMPARE_BUILD ?= build/compare
COMPARE_RELEASE := bff8de4
COMPARE_PREFIX := rse11_
COMPARE_REFERENCE := $(COMPARE_BUILD)/reference
COMPARE_MUTANT := $(COMPARE_BUILD)/mutant
COMPARE_PATCH ?= tests/cases/compare/drop_zero_select.patch
COMPARE_SEEDS ?= 1 2 3
COMPARE_CYCLES ?= 1000000
COMPARE_FAIL_SEED ?= 1
COMPARE_FAIL_CYCLES ?= 200000
COMPARE_PLUSARGS ?=
COMPARE_TOP := rse_compare_tb
COMPARE_FILELIST := rtl/tile.f
COMPARE_MODELS := tb/models/ICGx1_ASAP7_75t_L.v
COMPARE_BENCH := tb/compare/rse_compare_pkg.sv $(filter-out %/rse_compare_pkg.sv,$(sort $(wildcard tb/compare/*.sv)))
COMPARE_CURRENT := $(shell sed -e 's#//.*##' $(COMPARE_FILELIST))

.PHONY: compare-reference compare-tile compare-tile-fails

# Copy the release's tile sources out of git and prefix every module and
# package, so that both tiles elaborate in one bench
compare-reference: $(COMPARE_REFERENCE)/tile.f

$(COMPARE_REFERENCE)/tile.f: tb/compare/compare.mk
	@echo "compare: tile sources of $(COMPARE_RELEASE), prefixed $(COMPARE_PREFIX)"
	@rm -rf $(COMPARE_REFERENCE) && mkdir -p $(COMPARE_REFERENCE)
	@files=$$(git show $(COMPARE_RELEASE):rtl/tile.f | sed -e 's#//.*##' | tr -s ' \t' '\n' | grep -v '^$$'); \
	[ -n "$$files" ] || { echo "compare: no file list at $(COMPARE_RELEASE)"; exit 1; }; \
	for file in $$files; do \
	  mkdir -p $(COMPARE_REFERENCE)/$$(dirname $$file); \
	  git show $(COMPARE_RELEASE):$$file > $(COMPARE_REFERENCE)/$$file; \
	done; \
	names=$$(cd $(COMPARE_REFERENCE) && sed -n -E 's/^\s*(module|package)\s+(\w+).*/\2/p' $$files | sort -u); \
	pattern=$$(echo $$names | tr ' ' '|'); \
	(cd $(COMPARE_REFERENCE) && sed -i -E "s/\b($$pattern)\b/$(COMPARE_PREFIX)\1/g" $$files); \
	left=$$(cd $(COMPARE_REFERENCE) && sed -n -E 's/^\s*(module|package)\s+(\w+).*/\2/p' $$files | grep -v '^$(COMPARE_PREFIX)' || true); \
	[ -z "$$left" ] || { echo "compare: not renamed: $$left"; exit 1; }; \
	echo "compare: $$(echo $$files | wc -w) files, $$(echo $$names | wc -w) modules and packages renamed"; \
	for file in $$files; do echo $(COMPARE_REFERENCE)/$$file; done > $@.part
	@mv $@.part $@

# Run the seeds one after the other, each for the cycle count given
compare-tile: $(COMPARE_REFERENCE)/tile.f
	@mkdir -p $(COMPARE_BUILD)/logs
	@failed=0; total=0; start=$$EPOCHREALTIME; \
	for seed in $(COMPARE_SEEDS); do \
	  echo "compare-tile: seed $$seed, $(COMPARE_CYCLES) cycles"; \
	  log=$(COMPARE_BUILD)/logs/seed$$seed.log; \
	  seed_start=$$EPOCHREALTIME; \
	  if $(call compare_run,$(COMPARE_TOP),-f $< $(COMPARE_CURRENT) $(COMPARE_MODELS) $(COMPARE_BENCH),$$log,+seed=$$seed +cycles=$(COMPARE_CYCLES) $(COMPARE_PLUSARGS)) \
	     && grep -q '^compare PASS' $$log; then \
	    compared=$$(sed -n -E 's/^compare: ([0-9]+) cycles compared.*/\1/p' $$log | tail -1); \
	    total=$$((total + compared)); \
	    printf 'compare-tile: seed %s passed, %d cycles in %.1f s\n' $$seed $$compared \
	      "$$(awk "BEGIN { print $$EPOCHREALTIME - $$seed_start }")"; \
	  else \
	    echo "compare-tile: seed $$seed FAILED, see $$log"; \
	    grep -m 5 -i -E 'error|fatal|assert' $$log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf 'compare-tile: %d cycles compared over seeds %s in %.1f s\n' $$total '$(COMPARE_SEEDS)' \
	  "$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }")"; \
	[ $$failed -eq 0 ] || { echo "compare-tile: FAIL, $$failed seeds failed"; exit 1; }; \
	echo "compare-tile: PASS"

# Patch a copy of the current tile, which must then differ from the release
# within the cycle count given. The copy is made on every run because its
# timestamps cannot tell which patch it holds.
.PHONY: $(COMPARE_MUTANT)/tile.f
$(COMPARE_MUTANT)/tile.f: $(COMPARE_PATCH) $(COMPARE_FILELIST) $(COMPARE_CURRENT)
	@rm -rf $(COMPARE_MUTANT) && mkdir -p $(COMPARE_MUTANT)
	@for file in $(COMPARE_CURRENT); do \
	  mkdir -p $(COMPARE_MUTANT)/$$(dirname $$file); cp $$file $(COMPARE_MUTANT)/$$file; \
	done
	@patch -p1 -d $(COMPARE_MUTANT) --no-backup-if-mismatch < $(COMPARE_PATCH) \
	  || { echo "compare: $(COMPARE_PATCH) does not apply"; exit 1; }
	@for file in $(COMPARE_CURRENT); do echo $(COMPARE_MUTANT)/$$file; done > $@.part
	@mv $@.part $@

compare-tile-fails: $(COMPARE_REFERENCE)/tile.f $(COMPARE_MUTANT)/tile.f
	@mkdir -p $(COMPARE_BUILD)/logs
	@echo "compare-tile-fails: $(COMPARE_PATCH), seed $(COMPARE_FAIL_SEED), at most $(COMPARE_FAIL_CYCLES) cycles"
	@log=$(COMPARE_BUILD)/logs/mutant.log; \
	if $(call compare_run,$(COMPARE_TOP),-f $(COMPARE_REFERENCE)/tile.f -f $(COMPARE_MUTANT)/tile.f $(COMPARE_MODELS) $(COMPARE_BENCH),$$log,+seed=$(COMPARE_FAIL_SEED) +cycles=$(COMPARE_FAIL_CYCLES) $(COMPARE_PLUSARGS)); then \
	  echo "compare-tile-fails: FAIL, the patched tile matched the release for $(COMPARE_FAIL_CYCLES) cycles"; exit 1; \
	fi; \
	grep -q '^compare FAIL' $$log && grep -q '^mismatch at cycle' $$log \
	  || { echo "compare-tile-fails: FAIL, the run ended without a port mismatch, see $$log"; exit 1; }; \
	first=$$(sed -n -E 's/^mismatch at cycle ([0-9]+).*/\1/p' $$log | head -1); \
	echo "compare-tile-fails: PASS, the patched tile differs from the release at cycle $$first"

# Run the comparison against each patched copy in turn, each of which must
# differ within a million cycles: the zero select removed, a live bit taken
# a stage late, and the neighbor sum loaded in every cycle, which release
# 1.2's zero force on idle cycles hides from the engine bench
COMPARE_MUTANT_PATCHES := tests/cases/compare/drop_zero_select.patch tests/cases/compare/late_live.patch \
  tests/cases/compare/acc_every_cycle.patch

.PHONY: compare-tile-mutants
compare-tile-mutants:
	@for patch in $(COMPARE_MUTANT_PATCHES); do \
	  $(MAKE) --no-print-directory compare-tile-fails COMPARE_PATCH=$$patch COMPARE_FAIL_CYCLES=1000000 || exit 1; \
	done
	@echo "compare-tile-mutants: PASS, every patched tile differs from the release"
