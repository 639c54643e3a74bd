  // first frame of every lane after power-up, a padded minimum frame
  // The parser's frame state holds power-up contents until a frame sets it,
  // so the test runs over several power-up seeds (+verilator+rand+reset+2
  // +verilator+seed+N). Lanes pair up: the first lane's frame, 2 us later a
  // copy on the second lane that differs in the MAC addresses, TTL, checksum
  // and padding, 2 us later another such copy on the first lane. Both copies
  // must be dropped.
  localparam int FIRST_IP_LENGTH = 28;

  function automatic int padded_copy(int l3_tags, int serial, int salt);
    int copy;
    int padding;
    copy = tb_frame_build(IPV4, l3_tags, 64, serial, VAR_MAC | VAR_TTL | VAR_CHECKSUM,
                          FIRST_IP_LENGTH);
    padding = 14 + 4 * l3_tags + FIRST_IP_LENGTH;
    copy = tb_frame_poke(copy, padding, 'h5A ^ salt);
    copy = tb_frame_poke(copy, padding + 5, 'h33 + salt);
    return tb_frame_poke(copy, 59, 'hC3 ^ salt);
  endfunction

  task automatic first_padded_pair(int first, int second, int tags);
    int serial;
    int frames [3];
    int taps [3];
    unique_next++;
    serial    = unique_next * 7919;
    frames[0] = tb_frame_build(IPV4, tags, 64, serial, 0, FIRST_IP_LENGTH);
    frames[1] = padded_copy(tags, serial, 1);
    frames[2] = padded_copy(tags, serial, 2);
    taps      = '{first, second, first};
    for (int i = 1; i < 3; i++)
      if (tb_frame_signature(frames[i], 'h1F) != tb_frame_signature(frames[0], 'h1F))
        fail($sformatf("lanes %0d and %0d: copy %0d is not a duplicate in the model", first,
                       second, i));
    for (int i = 0; i < 3; i++) begin
      send_frame(taps[i], frames[i]);
      while (!tap_idle(taps[i])) #(20 * NS);
      if (i < 2) wait_us(2);
    end
  endtask

  task automatic test_first_padded();
    int tags [4] = '{0, 1, 2, 0};
    bring_up();
    fork
      first_padded_pair(0, 1, tags[0]);
      first_padded_pair(2, 3, tags[1]);
      first_padded_pair(4, 5, tags[2]);
      first_padded_pair(7, 6, tags[3]);
    join
    settle();
    wait_us(QUIET_US);

    // each first lane forwards its frame and drops the second copy, each
    // second lane drops its copy
    for (int lane = 0; lane < 8; lane++) fetch_lane(lane);
    for (int lane = 0; lane < 8; lane++) begin
      bit first;
      first = lane == 0 || lane == 2 || lane == 4 || lane == 7;
      if (count_now[lane_count(lane, CNT_FORWARDED)] != (first ? 1 : 0)
          || count_now[lane_count(lane, CNT_DUPLICATE)] != 1)
        fail($sformatf("lane %0d: %0d forwarded and %0d dropped as duplicates, expected %0d and 1",
                       lane, count_now[lane_count(lane, CNT_FORWARDED)],
                       count_now[lane_count(lane, CNT_DUPLICATE)], first ? 1 : 0));
    end
    finish_checks();
  endtask
