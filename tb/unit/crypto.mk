# crypto unit testbench and trial synthesis, run from the repository root: make -f tb/unit/crypto.mk [sim|synth]

BUILD := build/crypto
DIGITS := 16 32 64

RTL := rtl/aes_sbox.sv rtl/aes_round.sv rtl/aes_key_step.sv rtl/aes_engine.sv \
       rtl/gf128_digit_mul.sv rtl/ghash_engine.sv rtl/ghash_packer.sv rtl/tag_compare.sv \
       rtl/key_store.sv rtl/crypto.sv rtl/sram_64x256.sv
TB := tb/models/fakeram7_64x256.sv tb/unit/crypto_tb.sv

.PHONY: sim synth $(DIGITS:%=sim%) $(DIGITS:%=synth%)

sim: $(DIGITS:%=sim%)

synth: $(DIGITS:%=synth%)

# Lint of the RTL alone, then the testbench, one Verilator build per digit width.
# The testbench forces a register for its fault injection, which Verilator reports as SYNCASYNCNET.
$(DIGITS:%=sim%): sim%:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -GGHASH_DIGIT_BITS=$* --top-module crypto $(RTL) tb/models/fakeram7_64x256.sv
	verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET -j 2 \
	  --top-module crypto_tb -GGHASH_DIGIT_BITS=$* --Mdir $(BUILD)/sim$* -o crypto_tb \
	  $(RTL) $(TB) > $(BUILD)/sim$*.build.log 2>&1 || { tail -30 $(BUILD)/sim$*.build.log; exit 1; }
	$(BUILD)/sim$*/crypto_tb > $(BUILD)/sim$*.log 2>&1 || { tail -30 $(BUILD)/sim$*.log; exit 1; }
	grep -E "^crypto_tb: [0-9]+ passed, 0 failed$$" $(BUILD)/sim$*.log

# Trial synthesis on the kit's LVT cells at SS, then the loop report
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(BUILD)/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
             $(BUILD)/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
             $(BUILD)/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
             $(BUILD)/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib

$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(DIGITS:%=synth%): synth%: $(CELL_LIBS)
	mkdir -p $(BUILD)/synth$*
	OUT_DIR=$(BUILD)/synth$* GHASH_DIGIT_BITS=$* RTL="$(RTL)" CELL_LIBS="$(CELL_LIBS)" \
	  SEQ_LIB=$(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib SRAM_LIB=$(KIT_LIB)/fakeram7_64x256.lib \
	  yosys -q -l $(BUILD)/synth$*/yosys.log -c tb/unit/crypto_synth.tcl > /dev/null
	OUT_DIR=$(BUILD)/synth$* CELL_LIBS="$(CELL_LIBS)" \
	  SEQ_LIB=$(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib SRAM_LIB=$(KIT_LIB)/fakeram7_64x256.lib \
	  sta -no_init -exit tb/unit/crypto_sta.tcl > $(BUILD)/synth$*/sta.log 2>&1 || { cat $(BUILD)/synth$*/sta.log; exit 1; }
	@echo "GHASH_DIGIT_BITS = $*"
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD)/synth$*/cells.txt
	@grep -E "^(AES|GHASH|key|into|worst)" $(BUILD)/synth$*/sta.log
