# Unit testbench of the HiZ control, banks, update queue and tile output:
# make -f tb/unit/hiz/hiz.mk hiz-unit

HIZ_BUILD := build/hiz
HIZ_SEEDS := 1 2 3 4
HIZ_SOURCES := tb/unit/hiz/tb_hiz.sv tb/unit/hiz/icg_model.v \
  rtl/macoma_hiz_control.v rtl/macoma_hiz_bank.v rtl/macoma_update_queue.v \
  rtl/macoma_tile_output.v rtl/macoma_sram.v rtl/macoma_clock_gate.v \
  models/fakeram_256x128.v

.PHONY: hiz-unit
hiz-unit: $(HIZ_BUILD)/sim/tb_hiz
	for seed in $(HIZ_SEEDS); do \
	  timeout 120 $< +verilator+seed+$$seed > $(HIZ_BUILD)/seed_$$seed.log 2>&1; \
	  grep -E '^(lookups|PASS|FAIL|ERROR)' $(HIZ_BUILD)/seed_$$seed.log; \
	  grep -q '^PASS' $(HIZ_BUILD)/seed_$$seed.log || exit 1; \
	done

$(HIZ_BUILD)/sim/tb_hiz: $(HIZ_SOURCES)
	mkdir -p $(HIZ_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-LATCH -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  --top-module tb_hiz -Mdir $(HIZ_BUILD)/sim -o tb_hiz $(HIZ_SOURCES)
