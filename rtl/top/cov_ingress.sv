module cov_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cov_valid,
  output logic         cov_ready,
  input  logic [127:0] cov_data,
  output logic [1:0]   ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_data,
  output logic [1:0]   batch_closed,
  output logic [6:0]   batch_users0,
  output logic [6:0]   batch_users1,
  output logic [1:0]   batch_truncated,
  input  logic [1:0]   batch_release,
  output logic         error_valid,
  output logic [4:0]   error_flags
);

  logic         word_valid;
  logic         word_ready;
  logic [127:0] word;
  logic         word_take;

  skid_buffer #(
    .WIDTH(128)
  ) u_input_stage (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (cov_valid),
    .in_ready (cov_ready),
    .in_data  (cov_data),
    .out_valid(word_valid),
    .out_ready(word_ready),
    .out_data (word)
  );

  logic       fill;
  logic [1:0] position;
  logic [6:0] user_count;
  logic [7:0] address;
  logic [6:0] group_index;
  logic [3:0] group_users;
  logic       group_ended;
  logic       user_last;
  logic       discard;
  logic       discard_last;

  // a new batch waits for its buffer, discarded words never do
  assign word_ready = discard || (position != 2'd0) || (user_count != 7'd0) || !batch_closed[fill];
  assign word_take = word_valid && word_ready;

  // tag checks
  logic [1:0] tag_layers;
  logic [6:0] tag_group;
  logic       tag_group_last;
  logic       tag_batch_last;
  logic       check_too_many;
  logic       check_group_size;
  logic       check_group_step;
  logic       check_batch_last;
  logic       check_layers;
  logic [4:0] violations;
  logic       tag_check;
  logic       violation;

  assign tag_layers = word[6:5];
  assign tag_group = word[13:7];
  assign tag_group_last = word[14];
  assign tag_batch_last = word[15];

  always_comb begin
    if (user_count == 7'd0) begin
      check_group_step = tag_group != 7'd0;
    end else if (group_ended) begin
      check_group_step = tag_group != group_index + 7'd1;
    end else begin
      check_group_step = tag_group != group_index;
    end
  end

  assign check_too_many = user_count == 7'd80;
  assign check_group_size = (user_count != 7'd0) && !group_ended && (group_users == 4'd8);
  assign check_batch_last = tag_batch_last && !tag_group_last;
  assign check_layers = (tag_layers == 2'd0) || (tag_layers == 2'd3);
  assign violations = {check_layers, check_batch_last, check_group_step, check_group_size, check_too_many};
  assign tag_check = word_take && !discard && (position == 2'd0);
  assign violation = tag_check && (violations != 5'd0);

  // buffer writes
  assign ram_address = address;
  assign ram_data = word;
  assign ram_write[0] = word_take && !discard && !violation && !fill;
  assign ram_write[1] = word_take && !discard && !violation && fill;

  logic close_batch;
  logic close_full;
  logic [6:0] close_users;

  assign close_full = word_take && !discard && (position == 2'd2) && user_last;
  assign close_batch = close_full || (violation && (user_count != 7'd0));
  assign close_users = close_full ? user_count + 7'd1 : user_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
      position <= 2'd0;
      user_count <= 7'd0;
      address <= 8'd0;
      group_index <= 7'd0;
      group_users <= 4'd0;
      group_ended <= 1'b0;
      user_last <= 1'b0;
      discard <= 1'b0;
      discard_last <= 1'b0;
    end else if (word_take) begin
      position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
      if (discard) begin
        if (position == 2'd0) begin
          discard_last <= tag_batch_last;
        end
        if ((position == 2'd2) && discard_last) begin
          discard <= 1'b0;
        end
      end else if (violation) begin
        discard <= 1'b1;
        discard_last <= tag_batch_last;
        user_count <= 7'd0;
        address <= 8'd0;
        fill <= fill ^ (user_count != 7'd0);
      end else begin
        address <= address + 8'd1;
        if (position == 2'd0) begin
          user_last <= tag_batch_last;
          group_ended <= tag_group_last;
          group_index <= tag_group;
          if ((user_count == 7'd0) || group_ended) begin
            group_users <= 4'd1;
          end else begin
            group_users <= group_users + 4'd1;
          end
        end
        if (position == 2'd2) begin
          if (user_last) begin
            user_count <= 7'd0;
            address <= 8'd0;
            fill <= !fill;
          end else begin
            user_count <= user_count + 7'd1;
          end
        end
      end
    end
  end

  // batches handed to dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_closed <= 2'b00;
      batch_truncated <= 2'b00;
      batch_users0 <= 7'd0;
      batch_users1 <= 7'd0;
    end else begin
      if (close_batch && !fill) begin
        batch_closed[0] <= 1'b1;
        batch_users0 <= close_users;
        batch_truncated[0] <= !close_full;
      end else if (batch_release[0]) begin
        batch_closed[0] <= 1'b0;
      end
      if (close_batch && fill) begin
        batch_closed[1] <= 1'b1;
        batch_users1 <= close_users;
        batch_truncated[1] <= !close_full;
      end else if (batch_release[1]) begin
        batch_closed[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_flags <= 5'd0;
    end else begin
      error_valid <= violation;
      error_flags <= violations;
    end
  end

endmodule
