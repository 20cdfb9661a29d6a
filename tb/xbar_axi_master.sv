// Carvel-XBAR AXI4-Lite master model

package xbar_axi_master_pkg;

  // Wait limit for one transfer, in AXI cycles
  localparam int TRANSFER_TIMEOUT = 400;

  // One AXI4-Lite transfer as the master sees it
  class xbar_axi_transfer;
    bit is_write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_wait;
    int data_wait;
    int response_wait;
    bit address_done;
    bit data_done;
    bit finished;
    bit aborted;
    logic [1:0] response;
    logic [31:0] read_data;
    longint start_cycle;
    longint address_cycle;
    longint data_cycle;
    longint response_valid_cycle;
    longint end_cycle;
    int age;

    function new(bit is_write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                 int address_wait, int data_wait, int response_wait, longint cycle);
      this.is_write = is_write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      this.address_wait = address_wait;
      this.data_wait = is_write ? data_wait : 0;
      this.response_wait = response_wait;
      address_done = 0;
      data_done = !is_write;
      finished = 0;
      aborted = 0;
      response = 2'b00;
      read_data = '0;
      start_cycle = cycle;
      address_cycle = -1;
      data_cycle = -1;
      response_valid_cycle = -1;
      end_cycle = -1;
      age = 0;
    endfunction
  endclass

  // Master with one write and one read channel pair
  class xbar_axi_master;
    logic awvalid;
    logic [15:0] awaddr;
    logic wvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic bready;
    logic arvalid;
    logic [15:0] araddr;
    logic rready;

    xbar_axi_transfer write_transfer;
    xbar_axi_transfer read_transfer;

    // Cycles from acceptance to response
    function longint response_delay(xbar_axi_transfer transfer);
      longint accepted = transfer.address_cycle;
      if (transfer.data_cycle > accepted)
        accepted = transfer.data_cycle;
      return transfer.response_valid_cycle - accepted;
    endfunction

    // Previous sample of the response channels
    logic last_bvalid;
    logic last_bready;
    logic [1:0] last_bresp;
    logic last_rvalid;
    logic last_rready;
    logic [1:0] last_rresp;
    logic [31:0] last_rdata;

    function new();
      write_transfer = null;
      read_transfer = null;
      abort();
    endfunction

    // Drop every transfer and every valid, as an AXI reset does
    function void abort();
      if (write_transfer != null) begin
        write_transfer.aborted = 1;
        write_transfer.finished = 1;
      end
      if (read_transfer != null) begin
        read_transfer.aborted = 1;
        read_transfer.finished = 1;
      end
      write_transfer = null;
      read_transfer = null;
      awvalid = 0;
      awaddr = '0;
      wvalid = 0;
      wdata = '0;
      wstrb = '0;
      bready = 0;
      arvalid = 0;
      araddr = '0;
      rready = 0;
      last_bvalid = 0;
      last_bready = 0;
      last_bresp = '0;
      last_rvalid = 0;
      last_rready = 0;
      last_rresp = '0;
      last_rdata = '0;
    endfunction

    function bit idle();
      return write_transfer == null && read_transfer == null;
    endfunction

    function void start(xbar_axi_transfer transfer);
      if (transfer.is_write)
        write_transfer = transfer;
      else
        read_transfer = transfer;
    endfunction

    // Drive the pins just after an AXI rising edge
    function void post_edge();
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      arvalid = 0;
      rready = 0;
      if (write_transfer != null) begin
        awaddr = write_transfer.address;
        wdata = write_transfer.data;
        wstrb = write_transfer.strobe;
        awvalid = !write_transfer.address_done && write_transfer.address_wait == 0;
        wvalid = !write_transfer.data_done && write_transfer.data_wait == 0;
        bready = write_transfer.address_done && write_transfer.data_done && write_transfer.response_wait == 0;
      end
      if (read_transfer != null) begin
        araddr = read_transfer.address;
        arvalid = !read_transfer.address_done && read_transfer.address_wait == 0;
        rready = read_transfer.address_done && read_transfer.response_wait == 0;
      end
    endfunction

    // Sample the slave just before an AXI rising edge; returns an error text or ""
    function string pre_edge(longint axi_cycle, logic awready, logic wready, logic bvalid, logic [1:0] bresp,
                             logic arready, logic rvalid, logic [31:0] rdata, logic [1:0] rresp);
      string problem = "";

      // Keep a presented response until it is taken
      if (last_bvalid === 1'b1 && last_bready !== 1'b1 && (bvalid !== 1'b1 || bresp !== last_bresp))
        problem = "B channel changed before the response was taken";
      if (last_rvalid === 1'b1 && last_rready !== 1'b1 &&
          (rvalid !== 1'b1 || rresp !== last_rresp || rdata !== last_rdata))
        problem = "R channel changed before the response was taken";
      last_bvalid = bvalid;
      last_bready = bready;
      last_bresp = bresp;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rresp = rresp;
      last_rdata = rdata;

      // Write channels
      // Test the handle first, since both sides of a logical operator may be evaluated
      if (bvalid === 1'b1) begin
        if (write_transfer == null)
          problem = "B response with no write outstanding";
        else if (!write_transfer.address_done || !write_transfer.data_done)
          problem = "B response before the write was accepted";
      end
      if (write_transfer != null) begin
        write_transfer.age++;
        if (awvalid && awready === 1'b1) begin
          write_transfer.address_done = 1;
          write_transfer.address_cycle = axi_cycle;
        end
        if (wvalid && wready === 1'b1) begin
          write_transfer.data_done = 1;
          write_transfer.data_cycle = axi_cycle;
        end
        if (bvalid === 1'b1 && write_transfer.response_valid_cycle < 0)
          write_transfer.response_valid_cycle = axi_cycle;
        if (bready && bvalid === 1'b1) begin
          write_transfer.response = bresp;
          write_transfer.finished = 1;
          write_transfer.end_cycle = axi_cycle;
          write_transfer = null;
        end
        else begin
          if (write_transfer.address_wait > 0)
            write_transfer.address_wait--;
          if (write_transfer.data_wait > 0)
            write_transfer.data_wait--;
          if (write_transfer.address_done && write_transfer.data_done && write_transfer.response_wait > 0)
            write_transfer.response_wait--;
          if (write_transfer.age > TRANSFER_TIMEOUT)
            problem = $sformatf("write to %h got no response in %0d AXI cycles", write_transfer.address,
                                TRANSFER_TIMEOUT);
        end
      end

      // Read channels
      if (rvalid === 1'b1) begin
        if (read_transfer == null)
          problem = "R response with no read outstanding";
        else if (!read_transfer.address_done)
          problem = "R response before the read was accepted";
      end
      if (read_transfer != null) begin
        read_transfer.age++;
        if (arvalid && arready === 1'b1) begin
          read_transfer.address_done = 1;
          read_transfer.address_cycle = axi_cycle;
        end
        if (rvalid === 1'b1 && read_transfer.response_valid_cycle < 0 && read_transfer.address_done)
          read_transfer.response_valid_cycle = axi_cycle;
        if (rready && rvalid === 1'b1) begin
          read_transfer.response = rresp;
          read_transfer.read_data = rdata;
          read_transfer.finished = 1;
          read_transfer.end_cycle = axi_cycle;
          read_transfer = null;
        end
        else begin
          if (read_transfer.address_wait > 0)
            read_transfer.address_wait--;
          if (read_transfer.address_done && read_transfer.response_wait > 0)
            read_transfer.response_wait--;
          if (read_transfer.age > TRANSFER_TIMEOUT)
            problem = $sformatf("read of %h got no response in %0d AXI cycles", read_transfer.address,
                                TRANSFER_TIMEOUT);
        end
      end
      return problem;
    endfunction
  endclass

endpackage
