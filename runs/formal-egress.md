# Egress queue proof

sby 0.68 with Yosys 0.69 and Yices 2.7.0, one core per task. The final run was on
6676043, with the bench, its assertions and the tasks described in
formal/egress/README.rst.

## What was proved

The egress is proved at its real queue depth of 4,096 words, with `egress.sv` read
unchanged and only the queue's read data cut. Its lanes keep the three lane rules of the
grant proof and the burst contract of the burst contract proof, taken as assumptions.
The burst data and end byte counts are free. Every assertion holds on both tool ports,
unbounded, by k-induction with 8 steps:

| Property | Assertions |
|---|---|
| every queue word written lies inside a reservation | `reserved_once`, `reserved_length`, `contained`, `room`, `apart` |
| each burst's write ends at exactly the word reserved last | `ends`, `released` |
| the free count returns to its value before the grant once the burst has drained | `balance`, `returns` |
| the two lock-step bursts of a mirrored frame stay word-aligned | `aligned` |

`apart` is the condition that the queue memory's `no_rw_check` states: no write lands on
the word read in the same cycle. Fourteen auxiliary invariants are proved with them,
ten `link_*` and two `watch_*` on each port and two `pair_*`.

## Attempts

The first k-induction runs failed three times on states that no run reaches. A size cast
of a pointer difference (`14'(finish - read_pointer)`) is evaluated at 14 bits in
SystemVerilog, so the watched reservation's distance wrapped at 14 bits instead of 13,
and `watch_order` held at the window's start on a wrong value. The difference is now a
13-bit wire. Next, `aligned` compared the kinds of the two ports' end words, but the
contract fixes only that the last word is an end word, not its byte count, so the two
may differ in the model. The assertion now compares the place in the frame (START, MID,
end). Last, the pair flag outlived the pair by one cycle, in which one port may already
reserve for another lane. The pair assertions now hold while either port still owes
words of the mirrored frame. The proof then passed in 54 s.

The first form of the planted read-credit fault matched the read pointer's increment,
which comes first in the file, instead of the free count's. The diff of each planted
copy was checked by hand after that, and each changes only the line named below.

Without the burst contract (rule 4 removed, every other assumption kept), a 20-step bmc
fails `ends` and `released` at step 4, where a burst word arrives at a port that granted
nothing. This was run once outside the run script.

## Run on 6676043

`formal/egress/run` took 86 s in all, on one core, while an abc pdr run used another:

    PASS prove (57 s): engine_0 (smtbmc yices) returned pass for induction
    PASS cover (18 s): engine_0 (smtbmc yices) returned pass
    PASS planted_length (2 s): engine_0 (smtbmc yices) returned FAIL
        failed assertion egress_check.\ports[1].contained at egress_check.sv:254.9-254.77 step 8
    PASS planted_bypass (2 s): engine_0 (smtbmc yices) returned FAIL
        failed assertion egress_check.\ports[1].apart at egress_check.sv:256.9-257.73 step 7
    PASS planted_empty (1 s): engine_0 (smtbmc yices) returned FAIL
        failed assertion egress_check.\ports[0].room at egress_check.sv:255.9-255.49 step 2
    PASS planted_extra (2 s): engine_0 (smtbmc yices) returned FAIL
        failed assertion egress_check.\ports[0].ends at egress_check.sv:258.9-259.93 step 8
    PASS planted_release (1 s): engine_0 (smtbmc yices) returned FAIL
        failed assertion egress_check.\ports[1].released at egress_check.sv:260.9-260.75 step 7
    PASS planted_credit (2 s): engine_0 (smtbmc yices) returned FAIL
        failed assertion egress_check.\ports[1].returns at egress_check.sv:319.22-319.97 step 10
    PASS planted_skew (2 s): engine_0 (smtbmc yices) returned FAIL
        failed assertion egress_check.aligned at egress_check.sv:356.7-358.112 step 7
    queue: 9 passed, 0 failed

| Planted fault in a copy of egress.sv | Assertion kept | Result |
|---|---|---|
| reservation from the length of the lane chosen in the grant cycle | `contained` | FAIL at step 8 |
| read issued on the word being written | `apart` | FAIL at step 7 |
| read without the empty test | `room` | FAIL at step 2 |
| one word more reserved than the frame has | `ends` | FAIL at step 8 |
| write side freed on the START word | `released` | FAIL at step 7 |
| read in a reservation cycle not returned to the free count | `returns` | FAIL at step 10 |
| port 1 writes through a second register | `aligned` | FAIL at step 7 |

The cover task reached a 16-word burst ending on each port (step 22), a watched
reservation draining with words ahead of it and another reserved since (step 16), and a
mirrored 16-word burst ending on both ports (step 22).

The run takes well under 3 minutes, so it is part of `make formal` and CI. `make formal`
on 09916ad, which differs from 6676043 only in the run's result label, passed every proof
(share 2, reset 3, grant 10, burst 9, egress 9) in 5 min 3 s.

## pdr cross-check

The prove task was also run once with `abc pdr` in place of k-induction, outside the
run script, on the same bench and sources. pdr proved 14 of the 45 assertions in its
first two frames and left the others undecided. It was stopped at its 25-minute limit,
in the 33rd frame of its last pass:

    engine_0: All outputs solved or timed out in frame 153.
    SBY ---- Keyboard interrupt or external termination signal ----

The proof therefore rests on k-induction alone, as the burst contract proof's list rule
does.

## Not proved

The data words and the end word's byte count are free, so nothing here shows that the
queue holds the bytes that the lane sent or that the two copies of a mirrored frame are
equal. The read side is exact only up to the read data, and what the queue hands to the
transmit port is not checked. The lanes and the egress are joined through the lane
rules and the burst contract, each proved on its own, not in one model of the top
level. Whether synthesis maps the queue as `no_rw_check` allows was not checked.
