// Page walker and read-address issue
//
// Two pointers walk the pages of the live steps: one for coefficient bursts and one for value
// bursts, which never passes the first. Each burst waits for a free page slot of its kind in
// its partition (page k goes to partition k mod 4), looks up the page-table entry, and goes out
// on the read-address channel with ARID set to the partition. Coefficient bursts take priority,
// so they run ahead, and the coefficient pointer moves on to the next step as soon as the
// current one has issued its last page.
module kva_walker
  import kva_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // step queue
  input  logic [1:0]             write_count,
  input  logic [1:0][8:0]        step_first,
  input  logic [1:0][9:0]        step_pages,
  input  logic [1:0][27:0]       step_frame,

  // freed page slots, from the top-side input registers
  input  logic [PARTS-1:0]       coef_free,
  input  logic [PARTS-1:0]       value_free,

  // page-table lookup
  output logic                   table_read,
  output logic [8:0]             table_read_entry,
  input  logic                   table_valid,
  input  logic [27:0]            table_data,

  // read-address channel
  input  logic                   attr_valid,
  input  logic [6:0]             attr,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [1:0]             axi_arid,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,

  // burst descriptors for the fill path
  output logic                   burst_push,
  output logic [1:0]             burst_partition,
  output logic                   burst_kind,
  output logic                   burst_slot,
  output logic                   burst_step,
  output logic [6:0]             burst_page
);

  typedef enum logic [1:0] {
    W_SELECT,
    W_LOOKUP,
    W_WAIT,
    W_ISSUE
  } walker_state_t;

  localparam logic [6:0] AXI_ATTR_RESET = 7'h23;

  walker_state_t state;

  // pointers and credits
  logic [1:0] coef_count;
  logic [8:0] coef_page;
  logic [1:0] value_count;
  logic [8:0] value_page;
  logic [PARTS-1:0][1:0] coef_credit;
  logic [PARTS-1:0][1:0] value_credit;
  logic [PARTS-1:0] coef_slot;
  logic [PARTS-1:0] value_slot;

  // candidates
  logic coef_ready;
  logic value_ready;
  logic take_coef;
  logic take_value;

  assign coef_ready = (coef_count != write_count) && (coef_credit[coef_page[1:0]] != 2'd0);
  assign value_ready = ((value_count != coef_count) || (value_page < coef_page)) && (value_credit[value_page[1:0]] != 2'd0);
  assign take_coef = (state == W_SELECT) && attr_valid && coef_ready;
  assign take_value = (state == W_SELECT) && attr_valid && !coef_ready && value_ready;

  // selected burst
  logic       kind;
  logic       step_index;
  logic [8:0] page;
  logic       page_last;

  assign table_read = take_coef || take_value;
  assign table_read_entry = take_coef ? step_first[coef_count[0]] + coef_page : step_first[value_count[0]] + value_page;

  always_ff @(posedge clk) begin
    if (table_read) begin
      kind <= take_value;
      step_index <= take_coef ? coef_count[0] : value_count[0];
      page <= take_coef ? coef_page : value_page;
      page_last <= take_coef ? ({1'b0, coef_page} + 10'd1 == step_pages[coef_count[0]]) : ({1'b0, value_page} + 10'd1 == step_pages[value_count[0]]);
    end
  end

  // frame address
  logic [27:0] frame;

  assign frame = step_frame[step_index] + table_data;

  // walker sequence
  logic issue;

  assign issue = (state == W_WAIT) && table_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= W_SELECT;
      axi_arvalid <= 1'b0;
    end else begin
      case (state)
        W_SELECT: begin
          if (table_read) begin
            state <= W_LOOKUP;
          end
        end

        W_LOOKUP: begin
          state <= W_WAIT;
        end

        W_WAIT: begin
          if (table_valid) begin
            state <= W_ISSUE;
            axi_arvalid <= 1'b1;
          end
        end

        W_ISSUE: begin
          if (axi_arready) begin
            axi_arvalid <= 1'b0;
            state <= W_SELECT;
          end
        end

        default: state <= W_SELECT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      axi_araddr <= {frame, kind ? 12'h400 : 12'h000};
      axi_arlen <= kind ? 8'd33 : 8'd15;
      axi_arid <= page[1:0];
    end
  end

  // The attributes are taken with the address, so they hold while the read waits for ARREADY
  // even when a new AXI_ATTR value crosses or the ring is reset.
  logic [6:0] read_attr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_attr <= AXI_ATTR_RESET;
    end else if (issue) begin
      read_attr <= attr;
    end
  end

  assign axi_arcache = read_attr[3:0];
  assign axi_arprot = read_attr[6:4];

  // descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_push <= 1'b0;
    end else begin
      burst_push <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      burst_partition <= page[1:0];
      burst_kind <= kind;
      burst_slot <= kind ? value_slot[page[1:0]] : coef_slot[page[1:0]];
      burst_step <= step_index;
      burst_page <= page[8:2];
    end
  end

  // pointers, credits and slots
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_count <= 2'd0;
      coef_page <= 9'd0;
      value_count <= 2'd0;
      value_page <= 9'd0;
      coef_slot <= '0;
      value_slot <= '0;
    end else if (issue) begin
      if (kind) begin
        value_slot[page[1:0]] <= !value_slot[page[1:0]];
        value_page <= page_last ? 9'd0 : page + 9'd1;
        if (page_last) begin
          value_count <= value_count + 2'd1;
        end
      end else begin
        coef_slot[page[1:0]] <= !coef_slot[page[1:0]];
        coef_page <= page_last ? 9'd0 : page + 9'd1;
        if (page_last) begin
          coef_count <= coef_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PARTS; p++) begin
        coef_credit[p] <= 2'd2;
        value_credit[p] <= 2'd2;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        coef_credit[p] <= coef_credit[p] + 2'(coef_free[p]) - 2'(issue && !kind && page[1:0] == 2'(p));
        value_credit[p] <= value_credit[p] + 2'(value_free[p]) - 2'(issue && kind && page[1:0] == 2'(p));
      end
    end
  end

endmodule
