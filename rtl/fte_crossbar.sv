module fte_crossbar (
  input  logic            clk,
  input  logic            rst,

  input  logic            accepted0,
  input  logic            accepted1,
  output logic [2:0]      stamp,

  input  logic            head_valid0,
  input  logic [1:0]      head_shard0,
  input  logic [2:0]      head_stamp0,
  input  logic            next_valid0,
  input  logic [2:0]      next_stamp0,
  input  logic            head_valid1,
  input  logic [1:0]      head_shard1,
  input  logic [2:0]      head_stamp1,
  input  logic            next_valid1,
  input  logic [2:0]      next_stamp1,
  input  logic [3:0]      queue_room_one,
  input  logic [3:0]      queue_room_two,

  output logic            take0,
  output logic            take1,
  output logic [3:0]      push0,
  output logic [3:0]      push1,
  output logic [3:0]      lane0_at_write,
  output logic            lane1_first
);

  // acceptance stamp, advanced on every edge that accepts on either lane
  always_ff @(posedge clk) begin
    if (rst) begin
      stamp <= 3'd0;
    end else begin
      stamp <= stamp + {2'd0, accepted0 | accepted1};
    end
  end

  // Operations that have not entered are the youngest ones, at most three in
  // a lane (hash stage and skid buffer), and they span at most three
  // accepting edges between a head and an operation of the other lane. The
  // sign of a 3-bit stamp difference therefore orders them.
  logic [2:0] head_distance;
  logic [2:0] after_head0;
  logic [2:0] after_head1;
  logic       lane1_older;

  assign head_distance = head_stamp1 - head_stamp0;
  assign after_head0 = next_stamp0 - head_stamp1;
  assign after_head1 = next_stamp1 - head_stamp0;
  assign lane1_older = $signed(head_distance) < 3'sd0;

  // The older head enters first. The younger one enters with it only when no
  // operation of the older lane lies between them, with lane 0 first among
  // operations accepted on one edge.
  logic       first_valid;
  logic [1:0] first_shard;
  logic       second_valid;
  logic [1:0] second_shard;
  logic       clear_behind0;
  logic       clear_behind1;
  logic       second_clear;
  logic       second_room;
  logic       take_first;
  logic       take_second;

  assign lane1_first = head_valid1 & (!head_valid0 | lane1_older);

  assign first_valid = lane1_first ? head_valid1 : head_valid0;
  assign first_shard = lane1_first ? head_shard1 : head_shard0;
  assign second_valid = lane1_first ? head_valid0 : head_valid1;
  assign second_shard = lane1_first ? head_shard0 : head_shard1;

  assign clear_behind0 = !next_valid0 | ($signed(after_head0) > 3'sd0);
  assign clear_behind1 = !next_valid1 | ($signed(after_head1) >= 3'sd0);
  assign second_clear = lane1_first ? clear_behind1 : clear_behind0;
  assign second_room = (first_shard == second_shard) ? queue_room_two[second_shard] : queue_room_one[second_shard];
  assign take_first = first_valid & queue_room_one[first_shard];
  assign take_second = second_valid & take_first & second_clear & second_room;

  assign take0 = lane1_first ? take_second : take_first;
  assign take1 = lane1_first ? take_first : take_second;

  // lane0_at_write steers the entry at the write index without waiting for
  // the room flags
  for (genvar s = 0; s < 4; s++) begin : g_push
    assign push0[s] = take0 & (head_shard0 == 2'(s));
    assign push1[s] = take1 & (head_shard1 == 2'(s));
    assign lane0_at_write[s] = head_valid0 & (head_shard0 == 2'(s)) & !(lane1_first & (head_shard1 == 2'(s)));
  end

endmodule
