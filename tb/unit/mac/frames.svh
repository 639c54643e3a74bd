typedef logic [7:0] frame_bytes_t[$];

function automatic logic [31:0] crc32(frame_bytes_t bytes);
  logic [31:0] crc;
  crc = '1;
  foreach (bytes[i]) begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = (crc >> 1) ^ ((crc[0] ^ bytes[i][bit_index]) ? 32'hEDB8_8320 : 32'h0);
  end
  return ~crc;
endfunction

// random payload of length - 4 bytes and its fcs, or random bytes when too short for one
function automatic frame_bytes_t make_frame(int length, bit good_fcs = 1'b1);
  frame_bytes_t bytes;
  logic [31:0]  fcs;
  if (length <= 4) begin
    for (int i = 0; i < length; i++) bytes.push_back(8'($urandom));
    return bytes;
  end
  for (int i = 0; i < length - 4; i++) bytes.push_back(8'($urandom));
  fcs = crc32(bytes);
  if (!good_fcs) begin
    logic [4:0] flipped;
    flipped = 5'($urandom_range(31, 0));
    fcs[flipped] = ~fcs[flipped];
  end
  for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
  return bytes;
endfunction

typedef dedup_pkg::fifo_word_t word_list_t[$];

// words the packer writes for a frame, closed by an end word or by an error word of cause
function automatic word_list_t expected_words(frame_bytes_t bytes, bit good, logic [2:0] cause);
  word_list_t            words;
  int                    length;
  int                    data_words;
  dedup_pkg::fifo_word_t word;
  length     = bytes.size();
  data_words = length == 0 ? 0 : (length - 1) / 4;
  for (int w = 0; w < data_words; w++) begin
    word.kind = w == 0 ? dedup_pkg::WT_START : dedup_pkg::WT_MID;
    for (int b = 0; b < 4; b++) word.data[8*b +: 8] = bytes[4*w + b];
    words.push_back(word);
  end
  if (good && length > 4) begin
    int last_bytes;
    last_bytes = length - 4 * data_words;
    word.kind  = dedup_pkg::word_type_t'({1'b1, 2'(last_bytes - 1)});
    word.data  = '0;
    for (int b = 0; b < last_bytes; b++) word.data[8*b +: 8] = bytes[4*data_words + b];
    words.push_back(word);
  end else begin
    word.kind = dedup_pkg::WT_ERR;
    word.data = {29'd0, cause};
    words.push_back(word);
  end
  return words;
endfunction

function automatic string word_text(dedup_pkg::fifo_word_t word);
  return $sformatf("%s %08h", word.kind.name(), word.data);
endfunction
