// ============================================================================
// its_pkg.sv : shared constants of the ITS command processor
// ============================================================================

package its_pkg;

    // ---- command opcodes -----------------------------------------------------
    localparam logic [7:0] OP_MOVI    = 8'h01;
    localparam logic [7:0] OP_SYNC    = 8'h05;
    localparam logic [7:0] OP_MAPD    = 8'h08;
    localparam logic [7:0] OP_MAPC    = 8'h09;
    localparam logic [7:0] OP_MAPTI   = 8'h0A;
    localparam logic [7:0] OP_INV     = 8'h0C;
    localparam logic [7:0] OP_INVALL  = 8'h0D;
    localparam logic [7:0] OP_MOVALL  = 8'h0E;
    localparam logic [7:0] OP_DISCARD = 8'h0F;

    // ---- error codes ---------------------------------------------------------
    localparam logic [3:0] ERR_PARITY              = 4'd1;
    localparam logic [3:0] ERR_UNMAPPED_DEVICE     = 4'd2;
    localparam logic [3:0] ERR_EVENT_RANGE         = 4'd3;
    localparam logic [3:0] ERR_UNMAPPED_EVENT      = 4'd4;
    localparam logic [3:0] ERR_UNMAPPED_COLLECTION = 4'd5;
    localparam logic [3:0] ERR_TABLE_ACCESS        = 4'd6;
    localparam logic [3:0] ERR_COMMAND_FETCH       = 4'd7;
    localparam logic [3:0] ERR_UNKNOWN_COMMAND     = 4'd8;
    localparam logic [3:0] ERR_COMMAND_OPERAND     = 4'd9;

    // ---- message types -------------------------------------------------------
    localparam logic [1:0] MSG_SET_PENDING   = 2'd0;
    localparam logic [1:0] MSG_CLEAR_PENDING = 2'd1;
    localparam logic [1:0] MSG_MOVE_ALL      = 2'd2;

    // ---- widths --------------------------------------------------------------
    localparam int DEVID_BITS   = 20;
    localparam int EVENTID_BITS = 16;
    localparam int ICID_BITS    = 8;
    localparam int TAG_BITS     = 7;

    // ---- reset window --------------------------------------------------------
    localparam int RESET_WINDOW_CYCLES = 256;

endpackage
