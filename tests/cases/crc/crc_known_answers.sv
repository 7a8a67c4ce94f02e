`timescale 1ns/1ps

module crc_known_answers;
  import rdo_model_pkg::*;

  string rule_name;
  string check_text;
  logic [7:0] check_crc;
  int l1id = -1;
  int bcid = -1;
  logic [39:0] header;
  string trailer_rule[$];
  logic [39:0] trailer_value[$];
  int failures = 0;

  // The model's update takes 40-bit words, so the bytes go in five at a
  // time. Zero bytes ahead of the text fill the first word, which leaves
  // the CRC unchanged because it starts at 0x00.
  function automatic logic [7:0] crc8_text(string text);
    logic [7:0] crc = 8'h00;
    logic [39:0] word = '0;
    int count = (5 - text.len() % 5) % 5;
    for (int i = 0; i < text.len(); i++) begin
      word = {word[31:0], 8'(text[i])};
      count++;
      if (count == 5) begin
        crc = crc8(crc, word);
        word = '0;
        count = 0;
      end
    end
    return crc;
  endfunction

  function automatic void read_answers(string path);
    int file = $fopen(path, "r");
    string line;
    string key;
    string first;
    string second;
    if (file == 0) begin
      $display("FAIL answers: %s cannot be read", path);
      failures++;
      return;
    end
    while ($fgets(line, file)) begin
      int fields = $sscanf(line, "%s %s %s", key, first, second);
      if (fields <= 0 || key.substr(0, 0) == "#") continue;
      case (key)
        "check": begin
          check_text = first;
          void'($sscanf(second, "%h", check_crc));
        end
        "event": begin
          l1id = first.atoi();
          bcid = second.atoi();
        end
        "header": void'($sscanf(first, "%h", header));
        "trailer": begin
          logic [39:0] value;
          void'($sscanf(second, "%h", value));
          trailer_rule.push_back(first);
          trailer_value.push_back(value);
        end
        default: begin
          $display("FAIL answers: unknown line %s", line);
          failures++;
        end
      endcase
    end
    $fclose(file);
  endfunction

  function automatic void compare(string name, logic [39:0] seen, logic [39:0] expected);
    string rule = "";
    if (seen === expected) begin
      $display("PASS %s: %0h", name, seen);
      return;
    end
    foreach (trailer_rule[i])
      if (name == "trailer" && seen === trailer_value[i]) rule = {" (the trailer of rule ", trailer_rule[i], ")"};
    $display("FAIL %s: %0h, expected %0h%s", name, seen, expected, rule);
    failures++;
  endfunction

  initial begin
    string path;
    logic [5:0] flags;
    logic [39:0] want;
    logic [39:0] event_header;
    logic [39:0] event_trailer;
    if (!$value$plusargs("answers=%s", path)) path = "tests/cases/crc/known_answers.txt";
    if (!$value$plusargs("rule=%s", rule_name)) rule_name = "1.1";
    read_answers(path);
    want = 'x;
    foreach (trailer_rule[i]) if (trailer_rule[i] == rule_name) want = trailer_value[i];
    if (check_text == "" || l1id < 0 || $isunknown(want)) begin
      $display("FAIL answers: %s lacks the check string, the event or the trailer of rule %s", path, rule_name);
      failures++;
    end else begin
      compare({"check ", check_text}, 40'(crc8_text(check_text)), 40'(check_crc));

      // the event as the scoreboard builds it
      flags = '0;
      flags[FLAG_NOT_FILLED] = 1'b1;
      event_header = header_word(l1id, bcid, flags);
      event_trailer = trailer_word(0, 0, flags, crc8(8'h00, event_header));
      compare("header", event_header, header);
      compare("trailer", event_trailer, want);
    end
    if (failures == 0) $display("KNOWN ANSWERS PASS");
    else $display("KNOWN ANSWERS FAIL");
    $finish;
  end

endmodule
