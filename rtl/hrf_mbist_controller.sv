// Shared MBIST controller, March C- over the 72 macros
//
// START holds every port and waits until the load-return stage and all four
// quadrants report themselves drained. It then clears the sticky fail bits,
// hands the macros to the collars and runs March C- with one operation a
// cycle, over addresses 0 to 255 in the quadrants and below 128 in the staging
// macros. After the last compare has landed it captures the fail bits, gives
// the macros back, releases the ports and publishes done.
module hrf_mbist_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        refresh,

  input  logic        stage_idle,
  input  logic [3:0]  quad_idle,
  input  logic [63:0] quad_fail,
  input  logic [7:0]  stage_fail,

  output logic        bist_hold,
  output logic        bist_run,
  output logic        bist_clear,
  output logic        bist_ce,
  output logic        bist_we,
  output logic        bist_cmp,
  output logic        bist_data,
  output logic [7:0]  bist_addr,
  output logic        stage_ce,

  output logic        done,
  output logic        busy,
  output logic [71:0] fail,
  output logic        publish
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH,
    RELEASE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [3:0] flush_count;
  logic [3:0] quad_idle_seen;

  logic       two_operations;
  logic       down;
  logic       last_address;
  logic       operation_write;
  logic       operation_data;
  logic       drained;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign operation_write = (element == 3'd0) || second;

  always_comb begin
    case (element)
      3'd1: operation_data = second;
      3'd2: operation_data = ~second;
      3'd3: operation_data = second;
      3'd4: operation_data = ~second;
      default: operation_data = 1'b0;
    endcase
  end

  assign drained = stage_idle & (&quad_idle_seen);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      flush_count <= 4'd0;
      quad_idle_seen <= 4'd0;
      bist_hold <= 1'b0;
      bist_run <= 1'b0;
      bist_clear <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      fail <= 72'd0;
      publish <= 1'b0;
    end else begin
      quad_idle_seen <= quad_idle;
      bist_clear <= 1'b0;
      publish <= refresh;

      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            bist_hold <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 72'd0;
            publish <= 1'b1;
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= MARCH;
            bist_run <= 1'b1;
            bist_clear <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address)
              address <= down ? address - 8'd1 : address + 8'd1;
            else if (element == 3'd5)
              state <= FLUSH;
            else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
          flush_count <= 4'd0;
        end

        FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (&flush_count) begin
            state <= RELEASE;
            bist_run <= 1'b0;
            fail <= {stage_fail, quad_fail};
          end
        end

        RELEASE: begin
          state <= IDLE;
          bist_hold <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          publish <= 1'b1;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // broadcast operation, one a cycle while marching
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      stage_ce <= 1'b0;
    end else begin
      bist_ce <= state == MARCH;
      stage_ce <= (state == MARCH) && !address[7];
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= operation_write;
    bist_cmp <= ~operation_write;
    bist_data <= operation_data;
    bist_addr <= address;
  end

endmodule
