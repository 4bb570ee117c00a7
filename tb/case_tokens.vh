// Case files are read a token at a time and every token is checked, because
// $fscanf with a number format skips or half-reads bad text differently in each
// simulator. status is 1 for a number, 0 at the end of the file, -1 for bad text.
task automatic read_number(input integer fd, input integer hex, output reg [63:0] value,
                           output integer status);
  string token;
  integer i, r, digit, negative;
  begin
    value = 0;
    token = "";
    r = $fscanf(fd, "%s", token);
    if (r != 1 || token.len() == 0) begin
      status = 0;
    end else begin
      status = 1;
      negative = 0;
      for (i = 0; i < token.len(); i = i + 1) begin
        digit = token[i];
        if (!hex && i == 0 && digit == 45 && token.len() > 1)
          negative = 1;
        else if (digit >= 48 && digit <= 57)
          value = value * (hex ? 16 : 10) + (digit - 48);
        else if (hex && digit >= 97 && digit <= 102)
          value = value * 16 + (digit - 87);
        else if (hex && digit >= 65 && digit <= 70)
          value = value * 16 + (digit - 55);
        else
          status = -1;
      end
      if (negative) value = -value;
    end
  end
endtask

task automatic read_word(input integer fd, output string token, output integer status);
  integer r;
  begin
    token = "";
    r = $fscanf(fd, "%s", token);
    status = r == 1 && token.len() > 0;
  end
endtask

// a record of up to four numbers into field[], bit i of hex_mask for hex field i
reg [63:0] field [0:3];

task automatic read_fields(input integer fd, input integer count, input integer hex_mask,
                           output integer status);
  integer i, s;
  reg [63:0] value;
  begin
    status = 1;
    for (i = 0; i < count; i = i + 1) begin
      read_number(fd, hex_mask >> i & 1, value, s);
      field[i] = value;
      if (s == 0 && i == 0) status = 0;
      else if (s != 1 && status == 1) status = -1;
      if (s == 0) i = count;
    end
  end
endtask
