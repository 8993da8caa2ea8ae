# ============================================================================
# formal.mk : property proof of the reset synchronizer
# ============================================================================

.PHONY: reset-sync-proof

FORMAL_DIR        = $(BUILD_DIR)/formal
FORMAL_KIT_CELLS  = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
FORMAL_RUN        = python3 formal/reset_sync_proof.py --kit $(FORMAL_KIT_CELLS)
RESET_SYNC_RTL   := rtl/ec_reset_sync.sv

reset-sync-proof:
	$(FORMAL_RUN) --work $(FORMAL_DIR)/reset_sync $(RESET_SYNC_RTL)
