// ----------------------------------------------------------------------------
// cpd_ring_node.sv
// Register ring node, frame forwarding and request handshake
// ----------------------------------------------------------------------------

module cpd_ring_node #(
    parameter logic [6:0] NODE_ADDRESS = 7'h21
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_running,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    input  logic        ring_in_start,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    output logic        ring_out_start,

    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic [1:0]  ack_code,
    input  logic [31:0] ack_rdata
);

    // ------------------------------------------------------------------------
    // Frame layout and reply codes
    // ------------------------------------------------------------------------

    localparam logic [4:0] BYTE_ADDRESS_HIGH = 5'd1;
    localparam logic [4:0] BYTE_ADDRESS_LOW  = 5'd2;
    localparam logic [4:0] BYTE_DATA_0       = 5'd3;
    localparam logic [4:0] BYTE_DATA_1       = 5'd4;
    localparam logic [4:0] BYTE_DATA_2       = 5'd5;
    localparam logic [4:0] BYTE_DATA_3       = 5'd6;
    localparam logic [4:0] BYTE_REPLY_0      = 5'd13;
    localparam logic [4:0] BYTE_REPLY_1      = 5'd14;
    localparam logic [4:0] BYTE_REPLY_2      = 5'd15;
    localparam logic [4:0] BYTE_REPLY_3      = 5'd16;
    localparam logic [4:0] BYTE_STATUS       = 5'd17;

    localparam logic [1:0] CODE_OK         = 2'd0;
    localparam logic [1:0] CODE_CORE_RESET = 2'd1;
    localparam logic [1:0] CODE_LATE       = 2'd3;

    logic        ack_sync;

    logic        in_frame;
    logic [4:0]  position;
    logic        frame_mine;
    logic        frame_write;

    logic        header_byte;
    logic        frame_byte;
    logic        mine_byte;
    logic        payload_byte;
    logic        request_byte;
    logic        reply_byte;

    logic [15:0] frame_addr;
    logic [31:0] frame_wdata;
    logic        frame_held;

    logic        payload_missed;
    logic        queued;
    logic        waiting;
    logic        reply_ready;
    logic        core_lost;
    logic [1:0]  reply_code;
    logic [31:0] reply_data;
    logic [1:0]  status_code;

    logic        can_request;
    logic        can_queue;
    logic        raise;
    logic        complete;
    logic        capture;
    logic [1:0]  decided_code;
    logic [1:0]  current_code;
    logic [7:0]  read_byte;
    logic [7:0]  data_byte;
    logic [7:0]  status_byte;

    // ------------------------------------------------------------------------
    // Acknowledge synchronizer
    // ------------------------------------------------------------------------

    // Resets to 1, so after a ring reset no request is raised until the
    // core's acknowledge from an earlier access is seen low.
    cpd_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Byte position
    // ------------------------------------------------------------------------

    assign header_byte  = ring_in_valid & ring_in_start;
    assign frame_byte   = ring_in_valid & ~ring_in_start & in_frame;
    assign mine_byte    = frame_byte & frame_mine;
    assign payload_byte = mine_byte & (position <= BYTE_DATA_3);
    assign request_byte = mine_byte & (position == BYTE_DATA_3);
    assign reply_byte   = mine_byte & (position >= BYTE_REPLY_0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame    <= 1'b0;
            position    <= 5'd0;
            frame_mine  <= 1'b0;
            frame_write <= 1'b0;
        end else if (header_byte) begin
            in_frame    <= 1'b1;
            position    <= BYTE_ADDRESS_HIGH;
            frame_mine  <= (ring_in_data[6:0] == NODE_ADDRESS);
            frame_write <= ring_in_data[7];
        end else if (frame_byte) begin
            in_frame <= (position != BYTE_STATUS);
            position <= position + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame payload
    // ------------------------------------------------------------------------

    // The payload of each frame for this node is collected here, so that one
    // access can wait while an earlier request is still raised. Collection
    // stops while that access waits, and a frame that loses a payload byte
    // to it is marked as busy.
    always_ff @(posedge clk) begin
        if (payload_byte && !queued) begin
            case (position)
                BYTE_ADDRESS_HIGH: frame_addr[15:8]   <= ring_in_data;
                BYTE_ADDRESS_LOW:  frame_addr[7:0]    <= ring_in_data;
                BYTE_DATA_0:       frame_wdata[31:24] <= ring_in_data;
                BYTE_DATA_1:       frame_wdata[23:16] <= ring_in_data;
                BYTE_DATA_2:       frame_wdata[15:8]  <= ring_in_data;
                // Last data byte
                default: begin
                    frame_wdata[7:0] <= ring_in_data;
                    frame_held       <= frame_write;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Request payload
    // ------------------------------------------------------------------------

    // Loaded only as req rises, so it is stable while req is high. A request
    // raised with byte 6 takes that byte from the ring directly.
    always_ff @(posedge clk) begin
        if (raise) begin
            req_addr  <= frame_addr;
            req_wdata <= request_byte ? {frame_wdata[31:8], ring_in_data} : frame_wdata;
            req_write <= request_byte ? frame_write : frame_held;
        end
    end

    // ------------------------------------------------------------------------
    // Handshake and frame status
    // ------------------------------------------------------------------------

    // A frame whose byte 6 meets a raised request, or an acknowledge that has
    // not yet fallen, waits in the payload flops and is raised after the
    // acknowledge falls. Only one access can wait.
    assign can_request = core_running & ~req & ~ack_sync & ~queued & ~payload_missed;
    assign can_queue   = core_running & (req | ack_sync) & ~queued & ~payload_missed;
    assign raise       = (request_byte & can_request) | (queued & core_running & ~req & ~ack_sync);
    assign complete    = req & ack_sync;
    assign capture     = waiting & ~queued & complete & core_running & ~header_byte & ~reply_byte;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req            <= 1'b0;
            queued         <= 1'b0;
            payload_missed <= 1'b0;
            waiting        <= 1'b0;
            reply_ready    <= 1'b0;
            core_lost      <= 1'b0;
        end else begin
            // Request, raised with the last data byte or after the wait
            if (raise) begin
                req <= 1'b1;
            end else if (!core_running || complete) begin
                req <= 1'b0;
            end

            // A waiting access outlives its frame, and a core reset drops it
            if (!core_running || raise) begin
                queued <= 1'b0;
            end else if (request_byte && can_queue) begin
                queued <= 1'b1;
            end

            // Frame status
            if (header_byte) begin
                payload_missed <= 1'b0;
                waiting        <= 1'b0;
                reply_ready    <= 1'b0;
                core_lost      <= 1'b0;
            end else begin
                if (payload_byte && queued) begin
                    payload_missed <= 1'b1;
                end

                // A busy or late frame is left with neither flag and gets code 3
                if (request_byte) begin
                    waiting   <= can_request | can_queue;
                    core_lost <= ~core_running;
                end else if (reply_byte) begin
                    waiting <= 1'b0;
                end else if (waiting && !core_running) begin
                    waiting   <= 1'b0;
                    core_lost <= 1'b1;
                end else if (capture) begin
                    waiting     <= 1'b0;
                    reply_ready <= 1'b1;
                end
            end
        end
    end

    // Reply capture
    always_ff @(posedge clk) begin
        if (capture) begin
            reply_code <= ack_code;
            reply_data <= ack_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Reply bytes
    // ------------------------------------------------------------------------

    // The reply is decided when byte 13 arrives and held for bytes 14 to 17
    always_comb begin
        if (core_lost || !core_running) begin
            decided_code = CODE_CORE_RESET;
        end else if (reply_ready) begin
            decided_code = reply_code;
        end else begin
            decided_code = CODE_LATE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_code <= CODE_OK;
        end else if (mine_byte && (position == BYTE_REPLY_0)) begin
            status_code <= decided_code;
        end
    end

    assign current_code = (position == BYTE_REPLY_0) ? decided_code : status_code;

    always_comb begin
        case (position)
            BYTE_REPLY_0: read_byte = reply_data[31:24];
            BYTE_REPLY_1: read_byte = reply_data[23:16];
            BYTE_REPLY_2: read_byte = reply_data[15:8];
            BYTE_REPLY_3: read_byte = reply_data[7:0];
            default:      read_byte = 8'd0;
        endcase
    end

    // Writes forward their data, reads carry the register or zero on an error
    assign data_byte   = frame_write                ? ring_in_data :
                         (current_code == CODE_OK)  ? read_byte    :
                                                      8'd0;
    assign status_byte = {4'd0, current_code, current_code != CODE_OK, current_code == CODE_OK};

    // ------------------------------------------------------------------------
    // Forwarding
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data  <= 8'd0;
            ring_out_valid <= 1'b0;
            ring_out_start <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_start <= ring_in_start;

            if (reply_byte && (position == BYTE_STATUS)) begin
                ring_out_data <= status_byte;
            end else if (reply_byte) begin
                ring_out_data <= data_byte;
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

endmodule
