// ============================================================================
// its_redist_port.sv : redistributor message and acknowledgment port
// ============================================================================

module its_redist_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        window_open,
    input  logic        msg_push,
    input  logic [63:0] msg_push_data,
    output logic [1:0]  msg_level,
    output logic        redist_msg_valid,
    input  logic        redist_msg_ready,
    output logic [63:0] redist_msg_data,
    input  logic        redist_ack_valid,
    output logic        redist_ack_ready,
    input  logic [15:0] redist_ack_data,
    output logic        ack_valid_q,
    output logic [15:0] ack_data_q
);

    import its_pkg::*;

    // ---- output queue -------------------------------------------------------
    // The head entry is the port register. redist_msg_ready reaches only the
    // valid flags and the head's load enable, and the pipeline sees the
    // registered level alone.
    logic        head_valid_q;
    logic [63:0] head_data_q;
    logic        tail_valid_q;
    logic [63:0] tail_data_q;
    logic [1:0]  level_q;

    logic        pop;
    logic        head_valid_next;
    logic        tail_valid_next;

    assign pop             = head_valid_q & redist_msg_ready;
    assign head_valid_next = msg_push | (pop ? tail_valid_q : head_valid_q);
    assign tail_valid_next = pop ? (tail_valid_q & msg_push) : (tail_valid_q | (msg_push & head_valid_q));

    // redist_msg_valid falls as soon as the reset is asserted, so the queue's
    // valid flags take the synchronized reset asynchronously.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            tail_valid_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_next;
            tail_valid_q <= tail_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            level_q <= 2'd2;
        end else begin
            level_q <= window_open ? ({1'b0, head_valid_next} + {1'b0, tail_valid_next}) : 2'd2;
        end
    end

    // queue words
    logic head_load;

    assign head_load = pop | (msg_push & ~head_valid_q);

    // The head takes the tail word whenever the tail is full, and the pushed
    // word otherwise. The tail is written on every push and is read only
    // while it is valid.
    always_ff @(posedge clk) begin
        if (head_load) begin
            head_data_q <= tail_valid_q ? tail_data_q : msg_push_data;
        end
        if (msg_push) begin
            tail_data_q <= msg_push_data;
        end
    end

    assign msg_level        = level_q;
    assign redist_msg_valid = head_valid_q;
    assign redist_msg_data  = head_data_q;

    // ---- acknowledgment input register --------------------------------------
    logic ack_ready_q;

    // redist_ack_ready falls as soon as the reset is asserted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_ready_q <= 1'b0;
        end else begin
            ack_ready_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_valid_q <= 1'b0;
        end else begin
            ack_valid_q <= redist_ack_valid & ack_ready_q;
        end
    end

    always_ff @(posedge clk) begin
        if (redist_ack_valid) begin
            ack_data_q <= redist_ack_data;
        end
    end

    assign redist_ack_ready = ack_ready_q;

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        msg_push |-> !tail_valid_q)
        else $error("redist_port: push into a full output queue");

    assert property (@(posedge clk) disable iff (!rst_n)
        msg_push |-> level_q != 2'd2)
        else $error("redist_port: push while the registered level is full");

    assert property (@(posedge clk) disable iff (!rst_n)
        redist_msg_valid && !redist_msg_ready |=> redist_msg_valid && $stable(redist_msg_data))
        else $error("redist_port: message changed before its handshake");

endmodule
