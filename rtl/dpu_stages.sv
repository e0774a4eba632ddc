// -----------------------------------------------------------------------------
// dpu_stages.sv
// Beat pipeline stage numbers shared by sequencer and datapath
// -----------------------------------------------------------------------------

package dpu_stages;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  // transfer, bank read, register-file read, operand register, beat_valid
  localparam int TRANSFER_TO_BEAT = 4;

  // ===========================================================================
  // Datapath
  // ===========================================================================

  localparam int STAGE_BEAT   = 2;
  localparam int STAGE_SELECT = 6;

  // The overflow raise reads the registered sum of the add four beats back,
  // which fixes the add three cycles after the selection.
  localparam int STAGE_ADD    = STAGE_SELECT + 3;

  // restore read, bank port register, SRAM read, restore register
  localparam int STAGE_READ   = STAGE_SELECT - 3;
  localparam int STAGE_TAKE   = STAGE_SELECT - 1;
  localparam int STAGE_START  = STAGE_SELECT + 1;
  localparam int STAGE_SAVE   = STAGE_ADD + 1;

  // A save is written in the cycle after its request, or one cycle later
  // when a restore read takes the bank port first.
  localparam int SAVE_WRITE_LAST = 2;

endpackage
