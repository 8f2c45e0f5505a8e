// Overhead capture of columns 2 and 3 of every instance.
module dsk_oh_capture (
    input             clk,
    input             rst,

    // Aligned reads; the strobes come one cycle ahead of the read registers
    input             capture_col0,
    input             capture_col2,
    input             capture_col3,
    input      [1023:0] read_columns,

    // Freeze
    input             freeze_request,
    output reg        frozen,
    output reg [7:0]  captured_mfas,

    // Register read
    input      [1:0]  read_instance,
    input      [2:0]  read_word,
    input             read_half,
    output reg [31:0] read_value
);

    // BANK
    // Instance i word w half h is at bit 448 i + 64 w + 32 h. The bank has no reset.
    reg [1791:0] bank;
    reg          have_col2;
    reg          have_col3;
    reg          complete;
    reg          apply_freeze;
    reg          take_col2;
    reg          keep_col2;
    reg          take_col3;
    reg          keep_col3;

    // Each write enable has a registered complement, so that a bank bit costs one AND-OR gate.
    always @(posedge clk) begin
        if (rst) begin
            apply_freeze <= 1'b0;
            take_col2    <= 1'b0;
            keep_col2    <= 1'b1;
            take_col3    <= 1'b0;
            keep_col3    <= 1'b1;
        end else begin
            apply_freeze <= capture_col0;
            take_col2    <= capture_col2 & ~frozen;
            keep_col2    <= ~(capture_col2 & ~frozen);
            take_col3    <= capture_col3 & ~frozen;
            keep_col3    <= ~(capture_col3 & ~frozen);
        end
    end

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            bank[448 * slice +: 192] <= ({192{take_col2}} & read_columns[256 * slice + 64 +: 192])
                                        | ({192{keep_col2}} & bank[448 * slice +: 192]);
            bank[448 * slice + 192 +: 256] <= ({256{take_col3}} & read_columns[256 * slice +: 256])
                                              | ({256{keep_col3}} & bank[448 * slice + 192 +: 256]);
        end
    end

    // FREEZE
    // The bank freezes only at a column 0 that follows a whole capture, so that it holds one frame.
    // After a reset the bank holds no capture, so complete resets to 0.
    always @(posedge clk) begin
        if (rst) begin
            have_col2     <= 1'b0;
            have_col3     <= 1'b0;
            complete      <= 1'b0;
            frozen        <= 1'b0;
            captured_mfas <= 8'd0;
        end else begin
            if (take_col2) begin
                have_col2     <= 1'b1;
                complete      <= 1'b0;
                captured_mfas <= read_columns[15:8];
            end
            if (take_col3) begin
                have_col3 <= 1'b1;
                complete  <= 1'b1;
            end
            if (apply_freeze) begin
                frozen <= freeze_request & (frozen | complete);
            end
        end
    end

    // READ
    // A word reads zero until its column has been captured once.
    wire [5:0]  read_index = {read_instance, read_word, read_half};
    wire        present = (read_word < 3'd3) ? have_col2 : (read_word < 3'd7) ? have_col3 : 1'b0;
    reg  [55:0] read_select;
    reg  [31:0] selected;
    integer     entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 56; entry = entry + 1) begin
            if (rst) begin
                read_select[entry] <= 1'b0;
            end else begin
                read_select[entry] <= present & ({26'd0, read_index} == 16 * (entry / 14) + entry % 14);
            end
        end
    end

    always @(*) begin
        selected = 32'd0;
        for (entry = 0; entry < 56; entry = entry + 1) begin
            selected = selected | ({32{read_select[entry]}} & bank[32 * entry +: 32]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_value <= 32'd0;
        end else begin
            read_value <= selected;
        end
    end

endmodule
