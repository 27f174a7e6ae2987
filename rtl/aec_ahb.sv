module aec_ahb (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic [15:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        reply,
  input  logic [31:0] reply_rdata,
  input  logic        reply_error
);

  typedef enum logic [2:0] {
    IDLE,
    BUSY,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } bus_state_t;

  bus_state_t  state;
  bus_state_t  state_next;
  logic        taken_in_reset;
  logic        address_taken;
  logic        transfer_legal;
  logic [1:0]  settle;
  logic        raise;
  logic        request_level;
  logic        request_level_next;
  logic        slave_engaged;
  logic        ack_synced;
  logic        ready_synced;
  logic [15:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic [31:0] read_data;

  logic        request_synced;
  logic        core_ready;
  logic        engaged_returned;
  logic        serving;
  logic        dropped;
  logic        ack_level;
  logic        serve_start;
  logic        reply_accept;
  logic [31:0] reply_data_held;
  logic        reply_error_held;

  // fab side

  // htrans[0] only tells SEQ from NONSEQ, and bursts are served beat by beat
  assign address_taken = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign transfer_legal = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;

  // No reset, so that an address phase taken while the fab domain is in reset is held
  // and answered with ERROR after the release. A transfer already under way when the
  // reset asserts gets no response. The if-else form clears an unknown power-up value in RTL
  // simulation, where an interconnect would clear it through ahb_hready.
  always_ff @(posedge fab_clk) begin
    if ((fab_reset && address_taken) || (taken_in_reset && !ahb_hready)) begin
      taken_in_reset <= 1'b1;
    end else begin
      taken_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (address_taken) begin
      cross_addr <= ahb_haddr;
      cross_write <= ahb_hwrite;
    end
  end

  // A request cut by a fab reset can still be acknowledged for a few core cycles, and that
  // acknowledge needs up to three fab cycles to pass the synchronizer. New requests wait
  // three cycles after the release, so that such a late acknowledge is seen low first.
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign raise = state == BUSY && ready_synced && !request_level && !ack_synced && settle == 2'd3;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (taken_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (address_taken && transfer_legal) begin
          state_next = BUSY;
        end else if (address_taken) begin
          state_next = ERROR_FIRST;
        end
      end
      DONE, ERROR_SECOND: begin
        if (address_taken && transfer_legal) begin
          state_next = BUSY;
        end else if (address_taken) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      BUSY: begin
        if (!ready_synced) begin
          state_next = ERROR_FIRST;
        end else if (request_level && ack_synced && reply_error_held) begin
          state_next = ERROR_FIRST;
        end else if (request_level && ack_synced) begin
          state_next = DONE;
        end
      end
      default: begin
        state_next = ERROR_SECOND;
      end
    endcase
  end

  assign request_level_next = !fab_reset && state_next == BUSY && (request_level || raise);

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
    request_level <= request_level_next;
  end

  // The slave's copy of core_ready or its request, as one level for the core: it falls at the
  // edge at which the request falls, or one edge after the copy falls, and stays low until the
  // copy rises again, since a request is raised only while the copy is high. It takes no reset,
  // so that it stays high through a fab reset while the copy is high.
  always_ff @(posedge fab_clk) begin
    slave_engaged <= ready_synced || request_level_next;
  end

  // write data is valid from the first data-phase cycle on
  always_ff @(posedge fab_clk) begin
    if (raise) begin
      cross_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      read_data <= 32'd0;
    end else if (state == BUSY && request_level && ack_synced) begin
      read_data <= reply_data_held;
    end
  end

  assign ahb_hreadyout = state == IDLE ? !taken_in_reset : state == DONE || state == ERROR_SECOND;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;
  assign ahb_hrdata = read_data;

  aec_sync u_sync_ack (
    .clk (fab_clk),
    .d   (ack_level),
    .q   (ack_synced)
  );

  aec_sync u_sync_ready (
    .clk (fab_clk),
    .d   (core_ready),
    .q   (ready_synced)
  );

  // core side

  aec_sync u_sync_request (
    .clk (core_clk),
    .d   (request_level),
    .q   (request_synced)
  );

  // the slave's copy of core_ready or its request, returned to the core
  aec_sync u_sync_engaged (
    .clk (core_clk),
    .d   (slave_engaged),
    .q   (engaged_returned)
  );

  assign serve_start = core_ready && request_synced && !ack_level && !serving;
  assign reply_accept = reply && request_synced && !dropped;

  // After a core reset, the core serves again only once it has seen slave_engaged low: the slave
  // has then seen core_ready low, so every core reset, however short, ends a waiting transfer with
  // ERROR, and its request has fallen no later than slave_engaged. The decision rests on that one
  // synchronized level. Whether each synchronizer takes two or three core edges, the request's
  // fall is seen at the latest at the edge at which core_ready can first rise, so a request that
  // the slave raised before it saw the reset is never served. This holds for a core reset whose
  // pin falls at least eleven fab_clk and three core_clk cycles after the release of the core
  // reset before it, which the core needs to see slave_engaged high again (interface, Resets).
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else if (!engaged_returned) begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request <= 1'b0;
      serving <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      request <= serve_start;
      if (serve_start) begin
        serving <= 1'b1;
      end else if (reply) begin
        serving <= 1'b0;
      end
      if (reply_accept) begin
        ack_level <= 1'b1;
      end else if (!request_synced) begin
        ack_level <= 1'b0;
      end
    end
  end

  // a request that falls before its reply is served but not acknowledged
  always_ff @(posedge core_clk) begin
    if (serve_start) begin
      dropped <= 1'b0;
    end else if (!request_synced) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (serve_start) begin
      request_addr <= cross_addr;
      request_write <= cross_write;
      request_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reply_accept) begin
      reply_data_held <= reply_rdata;
      reply_error_held <= reply_error;
    end
  end

endmodule
