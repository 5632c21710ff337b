// Register port

localparam logic [15:0] ID                = 16'h0000;
localparam logic [15:0] STATUS            = 16'h0004;
localparam logic [15:0] GATE_CTRL         = 16'h0008;
localparam logic [15:0] LOOP_GAINS        = 16'h000C;
localparam logic [15:0] OMEGA_PRELOAD_LO  = 16'h0010;
localparam logic [15:0] OMEGA_PRELOAD_HI  = 16'h0014;
localparam logic [15:0] RHO_PRELOAD       = 16'h0018;
localparam logic [15:0] LOOP_CTRL         = 16'h001C;
localparam logic [15:0] SEARCH_WINDOW     = 16'h0020;
localparam logic [15:0] PEAK_THRESHOLD    = 16'h0024;
localparam logic [15:0] SEARCH_CTRL       = 16'h0028;
localparam logic [15:0] LOCK_LEVEL        = 16'h002C;
localparam logic [15:0] OFFLOAD_THRESHOLD = 16'h0030;
localparam logic [15:0] OFFLOAD_INTERVAL  = 16'h0034;
localparam logic [15:0] OFFLOAD_CTRL      = 16'h0038;
localparam logic [15:0] TWIDDLE_ADDR      = 16'h0040;
localparam logic [15:0] TWIDDLE_DATA      = 16'h0044;
localparam logic [15:0] LASER_PRELOAD     = 16'h0048;
localparam logic [15:0] PEAK_BIN          = 16'h0080;
localparam logic [15:0] PEAK_MAG          = 16'h0084;
localparam logic [15:0] SEARCH_CYCLES     = 16'h0088;
localparam logic [15:0] SEARCH_COUNT      = 16'h008C;
localparam logic [15:0] OMEGA_STATUS      = 16'h0090;
localparam logic [15:0] RHO_STATUS        = 16'h0094;
localparam logic [15:0] LOOP_STATUS       = 16'h0098;
localparam logic [15:0] OFFLOAD_COUNT     = 16'h009C;

localparam logic [31:0] ID_VALUE = 32'h7D0C0001;

// acknowledge bounds, clk_reg cycles
localparam int ACK_READ = 4;
localparam int ACK_READ_REPLAY = 4 + 160 + 4;
localparam int ACK_AFTER_RESET = ACK_SAMP + 160 + 16;
localparam int ACK_SAMP = 40;
localparam int ACK_CLOSE_LOOP = 160;
localparam int ACK_LASER = 16;
localparam int ACK_HANG = 12000;
localparam int ACK_FALL_HANG = 64;

// expected register file
logic [31:0] shadow [0:63];
int          last_ack_cycles = 0;
real         last_ack_ns = 0.0;
bit          port_armed = 0;
real         last_request_ns = 0.0;

typedef enum int {
  KIND_UNMAPPED,
  KIND_REG_RO,
  KIND_REG_RW,
  KIND_SAMP_RW,
  KIND_SAMP_WO,
  KIND_TUNE_RW,
  KIND_STATUS
} register_kind_t;

function automatic register_kind_t register_kind(input logic [15:0] address);
  case (address)
    ID, STATUS: return KIND_REG_RO;
    TWIDDLE_ADDR: return KIND_REG_RW;
    GATE_CTRL, LOOP_GAINS, OMEGA_PRELOAD_LO, OMEGA_PRELOAD_HI, RHO_PRELOAD, SEARCH_WINDOW,
    PEAK_THRESHOLD, LOCK_LEVEL, OFFLOAD_THRESHOLD, OFFLOAD_INTERVAL, OFFLOAD_CTRL: return KIND_SAMP_RW;
    LOOP_CTRL, SEARCH_CTRL, TWIDDLE_DATA: return KIND_SAMP_WO;
    LASER_PRELOAD: return KIND_TUNE_RW;
    PEAK_BIN, PEAK_MAG, SEARCH_CYCLES, SEARCH_COUNT, OMEGA_STATUS, RHO_STATUS, LOOP_STATUS,
    OFFLOAD_COUNT: return KIND_STATUS;
    default: return KIND_UNMAPPED;
  endcase
endfunction

// writable bits
function automatic logic [31:0] field_mask(input logic [15:0] address);
  case (address)
    GATE_CTRL: return 32'h0000_0007;
    LOOP_GAINS: return 32'h009F_9F9F;
    OMEGA_PRELOAD_LO, RHO_PRELOAD, PEAK_THRESHOLD: return 32'hFFFF_FFFF;
    OMEGA_PRELOAD_HI: return 32'h0000_FFFF;
    SEARCH_WINDOW: return 32'h0000_03FF;
    LOCK_LEVEL: return 32'h0000_3FFF;
    OFFLOAD_THRESHOLD, OFFLOAD_INTERVAL: return 32'h00FF_FFFF;
    OFFLOAD_CTRL: return 32'h0000_0001;
    TWIDDLE_ADDR: return 32'h0000_00FF;
    LASER_PRELOAD: return 32'h000F_FFFF;
    default: return 32'h0;
  endcase
endfunction

function automatic logic [31:0] reset_value(input logic [15:0] address);
  case (address)
    ID: return ID_VALUE;
    SEARCH_WINDOW: return 32'd512;
    LOCK_LEVEL: return 32'd6144;
    OFFLOAD_THRESHOLD: return 32'd1887437;
    OFFLOAD_INTERVAL: return 32'd1720320;
    default: return 32'h0;
  endcase
endfunction

function automatic string register_name(input logic [15:0] address);
  case (address)
    ID: return "ID";
    STATUS: return "STATUS";
    GATE_CTRL: return "GATE_CTRL";
    LOOP_GAINS: return "LOOP_GAINS";
    OMEGA_PRELOAD_LO: return "OMEGA_PRELOAD_LO";
    OMEGA_PRELOAD_HI: return "OMEGA_PRELOAD_HI";
    RHO_PRELOAD: return "RHO_PRELOAD";
    LOOP_CTRL: return "LOOP_CTRL";
    SEARCH_WINDOW: return "SEARCH_WINDOW";
    PEAK_THRESHOLD: return "PEAK_THRESHOLD";
    SEARCH_CTRL: return "SEARCH_CTRL";
    LOCK_LEVEL: return "LOCK_LEVEL";
    OFFLOAD_THRESHOLD: return "OFFLOAD_THRESHOLD";
    OFFLOAD_INTERVAL: return "OFFLOAD_INTERVAL";
    OFFLOAD_CTRL: return "OFFLOAD_CTRL";
    TWIDDLE_ADDR: return "TWIDDLE_ADDR";
    TWIDDLE_DATA: return "TWIDDLE_DATA";
    LASER_PRELOAD: return "LASER_PRELOAD";
    PEAK_BIN: return "PEAK_BIN";
    PEAK_MAG: return "PEAK_MAG";
    SEARCH_CYCLES: return "SEARCH_CYCLES";
    SEARCH_COUNT: return "SEARCH_COUNT";
    OMEGA_STATUS: return "OMEGA_STATUS";
    RHO_STATUS: return "RHO_STATUS";
    LOOP_STATUS: return "LOOP_STATUS";
    OFFLOAD_COUNT: return "OFFLOAD_COUNT";
    default: return $sformatf("address 0x%04h", address);
  endcase
endfunction

// acknowledge bound with every domain ready
function automatic int default_ack_bound(input bit write, input logic [15:0] address, input logic [31:0] data);
  if (!write) begin
    return ACK_READ;
  end
  case (register_kind(address))
    KIND_SAMP_RW, KIND_SAMP_WO: begin
      if (address == GATE_CTRL && shadow[GATE_CTRL >> 2][2] && !data[2]) begin
        return ACK_CLOSE_LOOP;
      end
      return ACK_SAMP;
    end
    KIND_TUNE_RW: return ACK_LASER;
    KIND_STATUS: return address == LOOP_STATUS ? ACK_READ : ACK_SAMP;
    default: return ACK_READ;
  endcase
endfunction

function automatic void shadow_reset();
  for (int i = 0; i < 64; i++) begin
    shadow[i] = reset_value(16'(i << 2));
  end
endfunction

// track completed writes
function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
  case (register_kind(address))
    KIND_REG_RW, KIND_SAMP_RW, KIND_TUNE_RW: shadow[address >> 2] = data & field_mask(address);
    default: ;
  endcase
  if (address == TWIDDLE_DATA) begin
    shadow[TWIDDLE_ADDR >> 2] = (shadow[TWIDDLE_ADDR >> 2] + 1) & 32'hFF;
  end
endfunction

function automatic logic [31:0] expected_read(input logic [15:0] address);
  case (register_kind(address))
    KIND_REG_RW, KIND_SAMP_RW, KIND_TUNE_RW: return shadow[address >> 2];
    KIND_REG_RO: return address == ID ? ID_VALUE : 32'h3;
    default: return 32'h0;
  endcase
endfunction

// raise a request
task automatic port_request(input bit write, input logic [15:0] address, input logic [31:0] data);
  if (reg_ack !== 1'b0) begin
    fail($sformatf("reg_ack is %b before a request to %s", reg_ack, register_name(address)));
  end
  @(posedge clk_reg);
  #(REG_PERIOD / 4.0);
  reg_write = write;
  reg_addr = address;
  reg_wdata = write ? data : random_word();
  reg_req = 1;
  last_request_ns = $realtime;
endtask

// wait for the acknowledge
task automatic port_wait_ack(input logic [15:0] address, input int bound, input int hang, output int cycles);
  @(posedge clk_reg);
  cycles = 0;
  forever begin
    #(REG_PERIOD / 4.0);
    if (reg_ack === 1'b1) begin
      break;
    end
    if (cycles >= hang) begin
      fatal($sformatf("no reg_ack for %s within %0d clk_reg cycles", register_name(address), hang));
    end
    @(posedge clk_reg);
    cycles++;
  end
  last_ack_cycles = cycles;
  last_ack_ns = $realtime;
  if (bound > 0 && cycles > bound) begin
    fail($sformatf("reg_ack for %s after %0d clk_reg cycles, bound %0d", register_name(address), cycles, bound));
  end
endtask

// drop the request
task automatic port_release(input bit write, input logic [15:0] address, input logic [31:0] data);
  int cycles;
  reg_req = 0;
  cycles = 0;
  forever begin
    @(posedge clk_reg);
    #(REG_PERIOD / 4.0);
    if (reg_ack === 1'b0) begin
      break;
    end
    if (!write && reg_rdata !== data) begin
      fail($sformatf("reg_rdata of %s changed from %h to %h while reg_ack was high", register_name(address), data, reg_rdata));
    end
    cycles++;
    if (cycles > ACK_FALL_HANG) begin
      fatal($sformatf("reg_ack for %s still high %0d clk_reg cycles after reg_req fell", register_name(address), cycles));
    end
  end

  // scramble the released fields
  reg_addr = 16'(random_word());
  reg_wdata = random_word();
  reg_write = random_word() & 1;
endtask

// access request to the port process
bit          access_pending = 0;
bit          access_write = 0;
logic [15:0] access_address = '0;
logic [31:0] access_data = '0;
int          access_bound = 0;
logic [31:0] access_result = '0;

// make one access
// A bound of -1 takes the interface's, and 0 checks no time.
task automatic port_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, input int bound);
  access_write = write;
  access_address = address;
  access_data = data;
  access_bound = bound;
  access_pending = 1;
  wait (access_pending == 0);
  read_data = access_result;
endtask

// serve accesses one at a time
// One process holds the handshake so that Verilator does not copy it into every caller.
initial begin
  int cycles;
  int limit;
  logic [31:0] value;
  forever begin
    wait (access_pending == 1);
    limit = (access_bound < 0) ? default_ack_bound(access_write, access_address, access_data) : access_bound;
    port_request(access_write, access_address, access_data);
    port_wait_ack(access_address, limit, ACK_HANG, cycles);
    value = reg_rdata;
    if (!access_write && $isunknown(value)) begin
      fail($sformatf("reg_rdata of %s is unknown: %h", register_name(access_address), value));
    end
    port_release(access_write, access_address, value);
    if (access_write) begin
      shadow_write(access_address, access_data);
    end
    access_result = value;
    access_pending = 0;
  end
end

task automatic register_write_bounded(input logic [15:0] address, input logic [31:0] data, input int bound);
  logic [31:0] ignored;
  port_access(1, address, data, ignored, bound);
endtask

task automatic register_write(input logic [15:0] address, input logic [31:0] data);
  logic [31:0] ignored;
  port_access(1, address, data, ignored, -1);
endtask

task automatic register_read(input logic [15:0] address, output logic [31:0] data);
  port_access(0, address, 32'h0, data, -1);
endtask

// read and compare
task automatic register_expect_bounded(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input int bound, input string context_text);
  logic [31:0] value;
  port_access(0, address, 32'h0, value, bound);
  if ((value & mask) !== (expected & mask)) begin
    fail($sformatf("%s: %s reads %h, expected %h (mask %h)", context_text, register_name(address), value, expected, mask));
  end
endtask

task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input string context_text);
  logic [31:0] value;
  register_read(address, value);
  if ((value & mask) !== (expected & mask)) begin
    fail($sformatf("%s: %s reads %h, expected %h (mask %h)", context_text, register_name(address), value, expected, mask));
  end
endtask

// poll a register
task automatic register_wait(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                        input real limit_ns, input string context_text, output logic [31:0] value);
  real start;
  start = $realtime;
  forever begin
    register_read(address, value);
    if ((value & mask) === (expected & mask)) begin
      break;
    end
    if ($realtime - start > limit_ns) begin
      fail($sformatf("%s: %s reads %h, not %h (mask %h) after %0.0f ns", context_text, register_name(address), value,
                     expected, mask, $realtime - start));
      break;
    end
  end
endtask

// count clk_reg edges
int  reg_cycle = 0;
real reg_time_origin = 0.0;

initial begin
  forever begin
    @(posedge clk_reg);
    reg_cycle++;
    if (reg_cycle == 1) begin
      reg_time_origin = $realtime;
    end
  end
end

// watch the handshake
// The monitor samples ahead of the access tasks, which drop reg_req as soon as they see reg_ack.
int reg_reset_edges = 0;
logic previous_ack = 0;
logic previous_req = 0;

initial begin
  forever begin
    @(posedge clk_reg);
    #(REG_PERIOD / 5.0);
    reg_reset_edges = (rst_reg_n === 1'b0) ? reg_reset_edges + 1 : 0;
    if (port_armed) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && reg_req !== 1'b1 && previous_req !== 1'b1) begin
        fail("reg_ack rose without a request");
      end
      if (reg_reset_edges > 4 && reg_ack !== 1'b0) begin
        fail("reg_ack is high while clk_reg is in reset");
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end
end
