# UNIT TESTS
# Leaf library tests, each run in Icarus and in Verilator. A run passes only
# when it prints its PASS line.

UNIT_DIR      ?= build/unit
UNIT_IVERILOG ?= iverilog -g2012
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wall -Wno-fatal

ECC_UNIT_FILES := tests/ecc_tb.sv rtl/slc_ecc_enc.sv rtl/slc_ecc_dec.sv \
                  rtl/slc_tag_ecc_enc.sv rtl/slc_tag_ecc_dec.sv

MEMORY_UNIT_FILES := tests/memory_models_tb.sv rtl/slc_sram_256x128.sv \
                     rtl/slc_sram_256x64.sv rtl/slc_sram_64x256.sv \
                     rtl/slc_regfile_128x64.sv tests/models/fakeram_256x128.v \
                     tests/models/fakeram_256x64.v tests/models/fakeram7_64x256.v \
                     tests/models/fakeregfile_128x64.v

.PHONY: unit unit-icarus unit-verilator

unit: unit-icarus unit-verilator

unit-icarus: $(UNIT_DIR)/icarus/ecc.pass $(UNIT_DIR)/icarus/memory.pass

unit-verilator: $(UNIT_DIR)/verilator/ecc.pass $(UNIT_DIR)/verilator/memory.pass

$(UNIT_DIR)/icarus/ecc.pass: $(ECC_UNIT_FILES)
	@mkdir -p $(@D)
	$(UNIT_IVERILOG) -s ecc_tb -o $(@D)/ecc.vvp $(ECC_UNIT_FILES)
	vvp -n $(@D)/ecc.vvp > $(@D)/ecc.log
	grep -q '^ECC TEST PASS$$' $(@D)/ecc.log || { tail -25 $(@D)/ecc.log; exit 1; }
	touch $@

$(UNIT_DIR)/icarus/memory.pass: $(MEMORY_UNIT_FILES)
	@mkdir -p $(@D)
	$(UNIT_IVERILOG) -s memory_models_tb -o $(@D)/memory.vvp $(MEMORY_UNIT_FILES)
	vvp -n $(@D)/memory.vvp > $(@D)/memory.log
	grep -q '^MEMORY MODEL TEST PASS$$' $(@D)/memory.log || { tail -25 $(@D)/memory.log; exit 1; }
	touch $@

$(UNIT_DIR)/verilator/ecc.pass: $(ECC_UNIT_FILES)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module ecc_tb -Mdir $(@D)/ecc -o ecc_tb $(ECC_UNIT_FILES) > $(@D)/ecc.build.log 2>&1 || { tail -25 $(@D)/ecc.build.log; exit 1; }
	$(@D)/ecc/ecc_tb > $(@D)/ecc.log
	grep -q '^ECC TEST PASS$$' $(@D)/ecc.log || { tail -25 $(@D)/ecc.log; exit 1; }
	touch $@

$(UNIT_DIR)/verilator/memory.pass: $(MEMORY_UNIT_FILES)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module memory_models_tb -Mdir $(@D)/memory -o memory_models_tb $(MEMORY_UNIT_FILES) > $(@D)/memory.build.log 2>&1 || { tail -25 $(@D)/memory.build.log; exit 1; }
	$(@D)/memory/memory_models_tb > $(@D)/memory.log
	grep -q '^MEMORY MODEL TEST PASS$$' $(@D)/memory.log || { tail -25 $(@D)/memory.log; exit 1; }
	touch $@
