package table_reference;
  import dedup_pkg::*;

  // Sequential model of the duplicate table, one op at a time, written from
  // the rules of the table: age = (now - stamp) mod 2^16, live when valid
  // and younger than the window, victim the lowest invalid way or else the
  // oldest, lowest way on a tie.

  typedef struct {
    bit             valid;
    bit [51:0]      tag;
    bit [15:0]      stamp;
  } entry_t;

  typedef entry_t bucket_ref_t [WAYS];

  typedef struct {
    bit     hit;
    evict_t evict;
    int     way;
  } outcome_t;

  function automatic bit [15:0] age_of(bit [15:0] now, bit [15:0] stamp);
    return now - stamp;
  endfunction

  function automatic bit is_live(entry_t entry, bit [15:0] now, bit [15:0] window);
    return entry.valid && age_of(now, entry.stamp) < window;
  endfunction

  function automatic outcome_t probe(ref bucket_ref_t bucket, input bit [51:0] tag,
                                     input bit [15:0] now, input bit [15:0] window);
    outcome_t outcome;
    int       victim;
    outcome.hit   = 0;
    outcome.evict = EV_NONE;
    outcome.way   = -1;
    for (int way = 0; way < WAYS; way++) begin
      if (is_live(bucket[way], now, window) && bucket[way].tag == tag) begin
        outcome.hit = 1;
        outcome.way = way;
        return outcome;
      end
    end
    victim = -1;
    for (int way = 0; way < WAYS; way++)
      if (victim < 0 && !bucket[way].valid) victim = way;
    if (victim < 0) begin
      victim = 0;
      for (int way = 1; way < WAYS; way++)
        if (age_of(now, bucket[way].stamp) > age_of(now, bucket[victim].stamp)) victim = way;
      outcome.evict = is_live(bucket[victim], now, window) ? EV_LIVE : EV_EXPIRED;
    end
    bucket[victim].valid = 1;
    bucket[victim].tag   = tag;
    bucket[victim].stamp = now;
    outcome.way = victim;
    return outcome;
  endfunction

  function automatic int sweep(ref bucket_ref_t bucket, input bit [15:0] now);
    int retired = 0;
    for (int way = 0; way < WAYS; way++) begin
      if (bucket[way].valid && age_of(now, bucket[way].stamp) >= RETIRE_AGE) begin
        bucket[way].valid = 0;
        retired++;
      end
    end
    return retired;
  endfunction

  function automatic void clear(ref bucket_ref_t bucket);
    for (int way = 0; way < WAYS; way++) bucket[way].valid = 0;
  endfunction

  function automatic string evict_name(evict_t evict);
    case (evict)
      EV_NONE:    return "none";
      EV_LIVE:    return "live";
      EV_EXPIRED: return "expired";
      default:    return "bad";
    endcase
  endfunction

endpackage
