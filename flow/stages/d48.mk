# Release 2.0: the derivative at interleave depth 48, ingot_rtmr_d48

D48 := build/d48
D48_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('d48/design.json'))['files']))")
D48_TB_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('d48/design.json'))['bench']['files']))")

.PHONY: d48-sources

d48-sources: $(D48)/rtl.stamp $(D48)/tb.stamp

# Apply release 1.1's patch and then the derivative's to fresh copies, so that rtl/ and tb/ stay as released
$(D48)/rtl.stamp: $(wildcard rtl/*.sv) eco/rtl.patch d48/rtl.patch
	rm -rf $(D48)/rtl
	mkdir -p $(D48)
	cp -r rtl $(D48)/rtl
	patch -p1 -s -d $(D48) --no-backup-if-mismatch < eco/rtl.patch
	patch -p1 -s -d $(D48) --no-backup-if-mismatch < d48/rtl.patch
	mv $(D48)/rtl/ingot_rtmr.sv $(D48)/rtl/ingot_rtmr_d48.sv
	touch $@

$(D48)/tb.stamp: $(wildcard tb/*.sv) eco/tb.patch $(wildcard d48/tb.patch)
	rm -rf $(D48)/tb
	mkdir -p $(D48)
	cp -r tb $(D48)/tb
	patch -p1 -s -d $(D48) --no-backup-if-mismatch < eco/tb.patch
	if [ -f d48/tb.patch ]; then patch -p1 -s -d $(D48) --no-backup-if-mismatch < d48/tb.patch; fi
	touch $@

$(D48_RTL_FILES): $(D48)/rtl.stamp
$(D48_TB_FILES): $(D48)/tb.stamp
