module rdo_mbist #(
  parameter int WIDTH = 64,
  parameter int COUNT = 4,
  parameter bit COMPARE_STAGE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    running,
  output logic                    done,
  output logic [COUNT-1:0]        fail,
  output logic                    bist_en,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [7:0]              bist_addr,
  output logic [WIDTH-1:0]        bist_din,
  input  logic [COUNT*WIDTH-1:0]  bist_dout
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } phase_t;

  phase_t           phase;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             step;
  logic             descending;
  logic             address_last;
  logic             op_last;
  logic [7:0]       address_next;
  logic             write_op;
  logic             read_op;
  logic [2:0]       check;
  logic [2:0]       expect_one;
  logic [COUNT-1:0] expect_macro;
  logic [COUNT-1:0] mismatch;
  logic [COUNT-1:0] compare;
  logic             compare_pending;

  // march c-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.
  // elements 1 to 4 read and then write each address. element 5 leaves an
  // idle cycle after each read because no read may follow a read.
  assign descending = element >= 3'd3;
  assign address_last = descending ? address == 8'd0 : address == 8'd255;
  assign op_last = element == 3'd0 || step;
  assign address_next = descending ? address - 8'd1 : address + 8'd1;
  assign write_op = phase == MARCH && (element == 3'd0 || (step && element != 3'd5));
  assign read_op = phase == MARCH && element != 3'd0 && !step;

  // bist ports, registered again in the wrappers
  assign running = phase != IDLE;
  assign bist_en = phase == MARCH || phase == DRAIN;
  assign bist_men = write_op || read_op;
  assign bist_wen = write_op;
  assign bist_ren = read_op;
  assign bist_addr = address;
  assign bist_din = {WIDTH{element[0]}};

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      step <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            done <= 1'b0;
          end
        end
        ENTER: begin
          phase <= MARCH;
          element <= 3'd0;
          address <= 8'd0;
          step <= 1'b0;
        end
        MARCH: begin
          step <= !op_last;
          if (op_last) begin
            // the first descending element starts where the last ascending one ended
            if (!(address_last && element == 3'd2)) begin
              address <= address_next;
            end
            if (address_last && element == 3'd5) begin
              phase <= DRAIN;
            end else if (address_last) begin
              element <= element + 3'd1;
            end
          end
        end
        DRAIN: begin
          if (check == 3'd0 && !compare_pending) begin
            phase <= LEAVE;
          end
        end
        // leave, and any unused code
        default: begin
          phase <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // compare reads three cycles after they leave here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 3'd0;
      expect_one <= 3'd0;
    end else begin
      check <= {check[1:0], read_op};
      expect_one <= {expect_one[1:0], !element[0]};
    end
  end

  // Where the macros lie far apart, each macro gets its own copy of the
  // expected value and a compare register beside it, and the result joins
  // the fail flags a cycle later.
  if (COMPARE_STAGE) begin : g_compare_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expect_macro <= '0;
        compare <= '0;
        compare_pending <= 1'b0;
      end else begin
        expect_macro <= {COUNT{expect_one[1]}};
        compare <= check[2] ? mismatch : '0;
        compare_pending <= check[2];
      end
    end
  end else begin : g_compare_direct
    assign expect_macro = {COUNT{expect_one[2]}};
    assign compare = check[2] ? mismatch : '0;
    assign compare_pending = 1'b0;
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_compare
    assign mismatch[i] = |(bist_dout[i*WIDTH +: WIDTH] ^ {WIDTH{expect_macro[i]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (phase == IDLE && start) begin
      fail <= '0;
    end else begin
      fail <= fail | compare;
    end
  end

endmodule
