// Load rate of one register bank

module load_rate_bank #(
  parameter string UNIT = "",
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter int GROUPS = 1
) (
  input logic                      clk,
  input logic                      active,
  input logic [GROUPS*WIDTH-1:0]   value,
  input logic [GROUPS-1:0]         load
);

  longint cycles = 0;
  longint load_cycles [GROUPS];
  longint change_cycles [GROUPS];
  longint any_load_cycles = 0;
  logic [GROUPS*WIDTH-1:0] last_value;
  bit sampled = 1'b0;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      load_cycles[group] = 0;
      change_cycles[group] = 0;
    end
  end

  // count the loads and the changes of each group
  // The value sampled at an edge is the one loaded at the edge before, so a
  // change is counted one cycle after its load condition.
  always @(posedge clk) begin
    if (active) begin
      cycles++;
      if (|load) begin
        any_load_cycles++;
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (load[group]) begin
          load_cycles[group]++;
        end
        if (sampled && value[group*WIDTH +: WIDTH] != last_value[group*WIDTH +: WIDTH]) begin
          change_cycles[group]++;
        end
      end
      last_value = value;
      sampled = 1'b1;
    end else begin
      sampled = 1'b0;
    end
  end

  // print the mean and the highest rate over the groups
  final begin
    real load_mean;
    real load_most;
    real change_mean;
    real change_most;
    real share;
    load_mean = 0.0;
    load_most = 0.0;
    change_mean = 0.0;
    change_most = 0.0;
    for (int group = 0; group < GROUPS; group++) begin
      share = (cycles == 0) ? 0.0 : real'(load_cycles[group]) / real'(cycles);
      load_mean += share / GROUPS;
      if (share > load_most) begin
        load_most = share;
      end
      share = (cycles == 0) ? 0.0 : real'(change_cycles[group]) / real'(cycles);
      change_mean += share / GROUPS;
      if (share > change_most) begin
        change_most = share;
      end
    end
    $display("load_rate: %s %s flops %0d groups %0d cycles %0d load %0.5f load_most %0.5f change %0.5f change_most %0.5f any_load %0.5f",
             UNIT, NAME, WIDTH * GROUPS, GROUPS, cycles, load_mean, load_most, change_mean, change_most,
             (cycles == 0) ? 0.0 : real'(any_load_cycles) / real'(cycles));
  end

endmodule
