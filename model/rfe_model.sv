// Reference model of Hopkinsia-RFE at its ports, with the records that each reset may drop
package rfe_model_pkg;

  localparam int BINS = 1024;
  localparam int HISTOGRAM_BEATS = 64;
  localparam int OPEN_LIMIT = 16;

  // word kinds as the model saw them
  typedef enum int {
    WORD_HIT,
    WORD_HEADER,
    WORD_ROW_DATA,
    WORD_STATUS,
    WORD_RESERVED
  } word_use_t;

  class rfe_record;
    bit is_status;
    bit [127:0] status_word;
    bit [15:0] counts[BINS];
    int serial;
    bit [31:0] document;
    bit table_write;
    bit table_index;
    bit [7:0] table_row;

    // resets that were asserted while the record was pending
    int core_groups[$];
    int score_groups[$];

    function int beat_count();
      return is_status ? 1 : HISTOGRAM_BEATS;
    endfunction

    function bit [255:0] beat(int k);
      bit [255:0] data;
      data = '0;
      if (is_status) begin
        data[127:0] = status_word;
      end
      else begin
        for (int j = 0; j < 16; j++) begin
          data[16*j +: 16] = counts[16*k + j];
        end
      end
      return data;
    endfunction

    static function string kind_name(bit status);
      string name;
      if (status) begin
        name = "status";
      end
      else begin
        name = "histogram";
      end
      return name;
    endfunction

    function string describe();
      if (is_status) begin
        return $sformatf("record %0d (status, kind %0d, packets %0d)", serial, status_word[1:0], status_word[127:96]);
      end
      return $sformatf("record %0d (histogram of document %0h)", serial, document);
    endfunction
  endclass

  class rfe_document;
    bit [31:0] id;
    bit [15:0] seen_terms;
    bit last_valid;
    bit [23:0] last_position;
    bit [3:0] last_term;
    bit other_valid;
    bit [23:0] other_position;
    bit [15:0] counts[BINS];
  endclass

  class rfe_model;
    bit [127:0] table_rows[2][256];
    bit table_known[2][256];

    rfe_document open_documents[bit [31:0]];
    bit row_data_next;
    bit header_table;
    bit [7:0] header_row;

    bit [31:0] hit_count;
    bit [31:0] close_count;
    bit [31:0] packet_count;

    rfe_record expected[$];
    int serial;
    int matched_count;
    int dropped_count;

    // buckets and row of the last hit, for hand-worked cases
    int last_position_bucket;
    int last_distance_bucket;
    bit [7:0] last_row;

    // faults of the stimulus rather than of the design
    string stimulus_errors[$];

    // reset bookkeeping
    bit core_in_reset;
    bit score_in_reset;
    int group_count;
    bit core_group_dropped[int];
    bit score_group_sent[int];

    function new();
      foreach (table_known[t, r]) begin
        table_known[t][r] = 0;
      end
      row_data_next = 0;
      hit_count = 0;
      close_count = 0;
      packet_count = 0;
      serial = 0;
      matched_count = 0;
      dropped_count = 0;
      core_in_reset = 0;
      score_in_reset = 0;
      group_count = 0;
    endfunction

    static function int bit_length(bit [23:0] value);
      for (int i = 23; i >= 0; i--) begin
        if (value[i]) begin
          return i + 1;
        end
      end
      return 0;
    endfunction

    static function int position_bucket(bit [23:0] position);
      int length;
      length = bit_length(position);
      return length > 15 ? 15 : length;
    endfunction

    static function bit [15:0] saturate(int unsigned sum);
      return sum > 65535 ? 16'hffff : sum[15:0];
    endfunction

    function int open_count();
      return open_documents.num();
    endfunction

    // true when this word, accepted next, would open a document
    function bit would_open(bit [127:0] word);
      if (row_data_next || word[127:126] != 2'd0) begin
        return 0;
      end
      return !open_documents.exists(word[55:24]);
    endfunction

    function word_use_t put_word(bit [127:0] word);
      if (row_data_next) begin
        row_data_next = 0;
        table_rows[header_table][header_row] = word;
        table_known[header_table][header_row] = 1;
        push_status(2'd1, 1'b0, header_row, header_table, 1'b1);
        return WORD_ROW_DATA;
      end
      case (word[127:126])
        2'd0: begin
          put_hit(word);
          return WORD_HIT;
        end
        2'd1: begin
          row_data_next = 1;
          header_row = word[7:0];
          header_table = word[8];
          return WORD_HEADER;
        end
        2'd2: begin
          push_status(2'd2, 1'b0, 8'd0, 1'b0, 1'b0);
          return WORD_STATUS;
        end
        default: begin
          push_status(2'd3, 1'b1, 8'd0, 1'b0, 1'b0);
          return WORD_RESERVED;
        end
      endcase
    endfunction

    // The counters stop short of the packet itself, so it is counted after its record is built.
    function void push_status(bit [1:0] kind, bit error, bit [7:0] row, bit table_index, bit table_write);
      rfe_record status;
      status = new();
      status.is_status = 1;
      status.status_word = '0;
      status.status_word[1:0] = kind;
      status.status_word[2] = error;
      status.status_word[15:8] = row;
      status.status_word[16] = table_index;
      status.status_word[28:24] = 5'(open_documents.num());
      status.status_word[63:32] = hit_count;
      status.status_word[95:64] = close_count;
      status.status_word[127:96] = packet_count;
      status.table_write = table_write;
      status.table_index = table_index;
      status.table_row = row;
      push_record(status);
      packet_count++;
    endfunction

    function void push_record(rfe_record record);
      record.serial = serial;
      serial++;
      expected.push_back(record);
    endfunction

    function void put_hit(bit [127:0] word);
      bit [23:0] position;
      bit [31:0] id;
      bit [2:0] field;
      bit [3:0] term;
      bit last;
      bit first;
      bit reference_valid;
      bit [23:0] reference_position;
      bit [23:0] distance;
      int distance_length;
      bit [7:0] row;
      rfe_document document;

      position = word[23:0];
      id = word[55:24];
      field = word[58:56];
      term = word[62:59];
      last = word[63];
      hit_count++;

      if (!open_documents.exists(id)) begin
        document = new();
        document.id = id;
        document.seen_terms = '0;
        document.last_valid = 0;
        document.other_valid = 0;
        foreach (document.counts[b]) begin
          document.counts[b] = '0;
        end
        open_documents[id] = document;
      end
      document = open_documents[id];

      // first occurrence of the term
      first = !document.seen_terms[term];
      document.seen_terms[term] = 1'b1;

      // buckets
      last_position_bucket = position_bucket(position);
      if (document.last_valid && term != document.last_term) begin
        reference_valid = 1;
        reference_position = document.last_position;
      end
      else begin
        reference_valid = document.other_valid;
        reference_position = document.other_position;
      end
      distance = position >= reference_position ? position - reference_position : reference_position - position;
      distance_length = bit_length(distance);
      last_distance_bucket = !reference_valid ? 15 : (distance_length > 14 ? 14 : distance_length);

      // proximity state
      if (!document.last_valid || term != document.last_term) begin
        document.other_position = document.last_position;
        document.other_valid = document.last_valid;
      end
      document.last_position = position;
      document.last_term = term;
      document.last_valid = 1;

      // expansion
      row = {term, field, first};
      last_row = row;
      if (!table_known[0][row] || !table_known[1][row]) begin
        stimulus_errors.push_back($sformatf("hit of document %0h reads table row %0h, which was not written or may have been lost to a core reset", id, row));
      end
      for (int lane = 0; lane < 8; lane++) begin
        bit [31:0] lane_record;
        bit [3:0] offset;
        bit [9:0] bin;
        lane_record = table_rows[lane / 4][row][32*(lane % 4) +: 32];
        if (lane_record[31]) begin
          case (lane_record[27:26])
            2'd0: offset = 4'd0;
            2'd1: offset = 4'(last_position_bucket);
            2'd2: offset = 4'(last_distance_bucket);
            default: offset = term;
          endcase
          bin = lane_record[25:16] + 10'(offset);
          document.counts[bin] = saturate(int'(document.counts[bin]) + int'(lane_record[15:0]));
        end
      end

      if (last) begin
        rfe_record histogram;
        histogram = new();
        histogram.is_status = 0;
        histogram.document = id;
        histogram.counts = document.counts;
        push_record(histogram);
        close_count++;
        open_documents.delete(id);
      end
    endfunction

    // Resets
    //
    // Records leave in order, and each reset cuts that order at one point. A
    // core reset alone keeps what is already in the FIFO and drops the rest,
    // so of the records pending at its assertion some first ones are sent and
    // all later ones are dropped. A score reset alone drops what is in the
    // FIFO and sends what is written later, so some first ones are dropped and
    // all later ones are sent; a record committed within a few cycles of the
    // reset may fall on either side, which this already allows. When both
    // resets are asserted at once nothing pending survives.

    function void core_reset_asserted();
      core_in_reset = 1;

      // a table write still pending may or may not have reached the table
      foreach (expected[i]) begin
        if (expected[i].table_write) begin
          table_known[expected[i].table_index][expected[i].table_row] = 0;
        end
      end
      if (row_data_next) begin
        table_known[header_table][header_row] = 0;
      end

      if (score_in_reset) begin
        flush();
      end
      else begin
        group_count++;
        foreach (expected[i]) begin
          expected[i].core_groups.push_back(group_count);
        end
      end

      open_documents.delete();
      row_data_next = 0;
      hit_count = 0;
      close_count = 0;
      packet_count = 0;
    endfunction

    function void core_reset_released();
      core_in_reset = 0;
    endfunction

    function void score_reset_asserted();
      score_in_reset = 1;
      if (core_in_reset) begin
        flush();
      end
      else begin
        group_count++;
        foreach (expected[i]) begin
          expected[i].score_groups.push_back(group_count);
        end
      end
    endfunction

    function void score_reset_released();
      score_in_reset = 0;
    endfunction

    function void flush();
      dropped_count += expected.size();
      expected.delete();
    endfunction

    function bit may_send(rfe_record record);
      foreach (record.core_groups[i]) begin
        if (core_group_dropped.exists(record.core_groups[i])) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit may_drop(rfe_record record);
      if (record.core_groups.size() > 0) begin
        return 1;
      end
      foreach (record.score_groups[i]) begin
        if (!score_group_sent.exists(record.score_groups[i])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void note_sent(rfe_record record);
      foreach (record.score_groups[i]) begin
        score_group_sent[record.score_groups[i]] = 1;
      end
    endfunction

    // A record that outlived a core reset was already in the FIFO, and a later
    // core reset cannot drop it, so a drop is charged to its first core reset only.
    function void note_dropped(rfe_record record);
      if (record.core_groups.size() > 0) begin
        core_group_dropped[record.core_groups[0]] = 1;
      end
    endfunction

    // Difference of a received record from an expected one, empty when equal
    static function string difference(rfe_record record, bit got_status, bit [255:0] beats[$]);
      int wrong;
      string first;
      if (got_status != record.is_status) begin
        return $sformatf("a %s record arrived where a %s record was expected", rfe_record::kind_name(got_status), rfe_record::kind_name(record.is_status));
      end
      if (beats.size() != record.beat_count()) begin
        return $sformatf("%0d beats arrived, %0d expected", beats.size(), record.beat_count());
      end
      if (record.is_status) begin
        if (beats[0] != record.beat(0)) begin
          return $sformatf("status word %h, expected %h", beats[0][127:0], record.status_word);
        end
        return "";
      end
      wrong = 0;
      first = "";
      for (int k = 0; k < HISTOGRAM_BEATS; k++) begin
        bit [255:0] want;
        want = record.beat(k);
        if (beats[k] != want) begin
          for (int j = 0; j < 16; j++) begin
            if (beats[k][16*j +: 16] != want[16*j +: 16]) begin
              if (wrong == 0) begin
                first = $sformatf("beat %0d bin %0d holds %0d, expected %0d", k, 16*k + j, beats[k][16*j +: 16], want[16*j +: 16]);
              end
              wrong++;
            end
          end
        end
      end
      if (wrong > 0) begin
        return $sformatf("%0d bins differ, first at %s", wrong, first);
      end
      return "";
    endfunction

    // Match a whole record from the port against the pending records.
    // Returns an empty string when it fits the order and the reset rules.
    function string match(bit got_status, bit [255:0] beats[$]);
      forever begin
        rfe_record head;
        string why;
        if (expected.size() == 0) begin
          return $sformatf("a %s record of %0d beats arrived when none was pending", rfe_record::kind_name(got_status), beats.size());
        end
        head = expected[0];
        why = difference(head, got_status, beats);
        if (why == "" && may_send(head)) begin
          // Equal records on both sides of a cut cannot be told apart.
          if (may_drop(head)) begin
            for (int i = 1; i < expected.size(); i++) begin
              if (difference(expected[i], got_status, beats) == "" && may_send(expected[i])) begin
                return $sformatf("stimulus fault: %s and %s are equal across a reset, so the match is ambiguous", head.describe(), expected[i].describe());
              end
              if (!may_drop(expected[i])) begin
                break;
              end
            end
          end
          void'(expected.pop_front());
          note_sent(head);
          matched_count++;
          return "";
        end
        if (may_drop(head)) begin
          void'(expected.pop_front());
          note_dropped(head);
          dropped_count++;
          continue;
        end
        // the record is used up either way, so that later records are judged on their own
        void'(expected.pop_front());
        if (why == "") begin
          return $sformatf("%s arrived after an earlier record of its core reset was dropped", head.describe());
        end
        return $sformatf("%s: %s", head.describe(), why);
      end
    endfunction

    // Records still owed at the end of a run
    function int owed_count();
      int owed;
      owed = 0;
      foreach (expected[i]) begin
        if (!may_drop(expected[i])) begin
          owed++;
        end
      end
      return owed;
    endfunction

    function string first_owed();
      foreach (expected[i]) begin
        if (!may_drop(expected[i])) begin
          return expected[i].describe();
        end
      end
      return "";
    endfunction
  endclass

endpackage
