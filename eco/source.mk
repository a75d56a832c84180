# Release 1.2 (EVENT_MASK): release 1.1's sources with eco/rtl.patch and eco/tests.patch applied,
# in a copy under build/, and the copy's testbench, unit tests and four-state check.

ECO_SRC := build/eco1/src
ECO_STAMP := build/eco1/src.sha256

# The patched design.json names its files from the project's root, as sign-off reads them, so
# the copy must stay at build/eco1/src and every target here runs from the root.
ECO_INPUTS = design.json eco/rtl.patch eco/tests.patch \
             $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | sort)
ECO_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_SRC)/design.json"))["files"])')

.PHONY: eco-src eco-bench eco-unit eco-x-check eco-stamp

# The stamp changes only when an input's contents do, so the copy is remade only then.
eco-stamp:
	@mkdir -p $(dir $(ECO_STAMP))
	@sha256sum $(ECO_INPUTS) > $(ECO_STAMP).new
	@if cmp -s $(ECO_STAMP).new $(ECO_STAMP); then rm $(ECO_STAMP).new; else mv $(ECO_STAMP).new $(ECO_STAMP); fi

$(ECO_STAMP): eco-stamp
	@:

$(ECO_SRC)/.patched: $(ECO_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model tests $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/tests.patch
	touch $@

eco-src: $(ECO_SRC)/.patched

eco-bench: eco-src
	$(MAKE) -f $(ECO_SRC)/tb/bench.mk DESIGN=$(ECO_SRC)/design.json BENCH_DIR=build/eco1/bench \
	  CASES=$(ECO_SRC)/tests/cases

eco-unit: eco-src
	python3 $(ECO_SRC)/tests/test_model.py
	bash $(ECO_SRC)/tb/unit/run_hostif.sh
	UNITS=events bash $(ECO_SRC)/tb/unit/run_backend.sh

# Release 1.1's script with the patched RTL, since the ECO changes neither it nor its testbench
eco-x-check: eco-src
	RTL_FILES="$(ECO_RTL)" bash tb/x_check.sh
