# ------------------------------------------------------------------
# kit.mk    Late kit update built from the installed kit
# ------------------------------------------------------------------

KIT        ?= build/kit
KIT_SOURCE := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_INPUTS := $(KIT_SOURCE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_SOURCE)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(KIT_SOURCE)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(KIT_SOURCE)/setRC.tcl $(KIT_SOURCE)/rcx_patterns.rules \
              $(KIT_SOURCE)/lef/sg13g2_tech.lef

.PHONY: kit

kit: $(KIT)/banned_cells.txt

$(KIT)/stamp: FORCE
	@scripts/stamp.sh $@ scripts/kit_update.py scripts/check_kit_update.py scripts/corner_rules.py $(KIT_INPUTS)

# The update is built and checked in a folder of its own and moved in
# file by file only when the check passes, so readers of $(KIT) never
# see a failed build. banned_cells.txt goes last as it marks completion.
$(KIT)/banned_cells.txt: $(KIT)/stamp
	rm -rf $(KIT)/next
	$(PYTHON) scripts/kit_update.py $(KIT)/next
	$(PYTHON) scripts/check_kit_update.py $(KIT)/next
	$(PYTHON) scripts/corner_rules.py $(KIT)/next
	mkdir -p $(KIT)/lib $(KIT)/banned
	mv $(KIT)/next/lib/*.lib $(KIT)/lib/
	mv $(KIT)/next/banned/*.lib $(KIT)/banned/
	mv $(KIT)/next/setRC.tcl $(KIT)/next/rcx_patterns.rules $(KIT)/
	mv $(KIT)/next/rcx_patterns_slow.rules $(KIT)/next/rcx_patterns_fast.rules $(KIT)/
	mv $(KIT)/next/banned_cells.txt $@
	rm -rf $(KIT)/next
