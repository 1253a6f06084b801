# Patched copies of the frozen sources for the two engineering changes, and
# their bench, coverage and mutant runs. REV is eco2 (ECO two on the frozen
# sources) or eco (ECO one on top of ECO two).

REV ?= eco2
ECO_COPY := rtl model tb tests doc design.json
ECO_SOURCES = $(sort design.json $(shell find rtl model tb tests doc -type f))
ECO_PATCHES_eco2 = $(sort $(wildcard eco/eco2/*.patch))
ECO_PATCHES_eco = $(ECO_PATCHES_eco2) $(sort $(wildcard eco/eco1/*.patch))
ECO_BENCH_CONFIG ?= $(if $(filter eco2,$(REV)),signoff/chalawan_lbt-eco2.toml,signoff/chalawan_lbt-eco.toml)

.PHONY: eco-copy eco-bench eco-force

# The hash of every copied file and patch is rewritten only when it changes,
# so the copy is rebuilt exactly when its content would differ. The copy is
# made aside and moved into place, so that a patch that fails leaves none.
# The hash is written to a file of its own per process, since make signoff
# reads a revision's inputs from two makes at once.
define eco_copy
build/eco/$(1)/inputs.sha256: eco-force
	mkdir -p $$(@D)
	new=$$@.$$$$$$$$.new; \
	sha256sum $$(ECO_SOURCES) $$(ECO_PATCHES_$(1)) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

build/eco/$(1)/src/design.json: build/eco/$(1)/inputs.sha256
	rm -rf build/eco/$(1)/src build/eco/$(1)/src.new
	mkdir -p build/eco/$(1)/src.new
	cp -r $$(ECO_COPY) build/eco/$(1)/src.new/
	for patch in $$(ECO_PATCHES_$(1)); do \
		patch -p1 -F0 -s --no-backup-if-mismatch -d build/eco/$(1)/src.new < $$$$patch; \
	done
	sed -E -i 's#"((rtl|model|tb|tests|doc)/)#"build/eco/$(1)/src/\1#g' build/eco/$(1)/src.new/design.json
	mv build/eco/$(1)/src.new build/eco/$(1)/src
endef

$(eval $(call eco_copy,eco2))
$(eval $(call eco_copy,eco))

eco-copy: build/eco/$(REV)/src/design.json

eco-bench: build/eco/$(REV)/src/design.json
	signoff run $(ECO_BENCH_CONFIG) --only lock,design,bench,coverage,mutants --out build/eco/$(REV)/sig_bench
