# Functional ECO of release 1.1: patched RTL and testbench, layout on release 1.0's database

FUNC_ECO := build/func_eco
FUNC_ECO_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
FUNC_ECO_TB_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")

.PHONY: func-eco-sources

func-eco-sources: $(FUNC_ECO)/rtl.stamp $(FUNC_ECO)/tb.stamp

# Apply each patch to a fresh copy, so that rtl/ and tb/ stay as released
$(FUNC_ECO)/rtl.stamp: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(FUNC_ECO)/rtl
	mkdir -p $(FUNC_ECO)
	cp -r rtl $(FUNC_ECO)/rtl
	patch -p1 -s -d $(FUNC_ECO) --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(FUNC_ECO)/tb.stamp: $(wildcard tb/*.sv) $(wildcard eco/tb.patch)
	rm -rf $(FUNC_ECO)/tb
	mkdir -p $(FUNC_ECO)
	cp -r tb $(FUNC_ECO)/tb
	if [ -f eco/tb.patch ]; then patch -p1 -s -d $(FUNC_ECO) --no-backup-if-mismatch < eco/tb.patch; fi
	touch $@

$(FUNC_ECO_RTL_FILES): $(FUNC_ECO)/rtl.stamp
$(FUNC_ECO_TB_FILES): $(FUNC_ECO)/tb.stamp
