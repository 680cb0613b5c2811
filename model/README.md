# Reference model

The package `ceq` is the bit-exact reference model of the block, written with Python integers only. Each unit has its own module, and `ceq/top.py` joins them: it applies the register writes, scans the user table, runs every chunk through estimation, covariance, Doppler, inversion and weights, and equalizes the data symbols in stream order. The testbench compares every output beat of the RTL with the beats that this model produces.

| command | result |
|---|---|
| `python3 model/gen_vectors.py [case ...]` | writes `tests/cases/<case>.cfg`, `.in` and `.out` for every case, or for the cases named |
| `python3 model/check_float.py` | compares the model's weights, gains and equalized output with a floating-point MMSE-IRC solution and exits non-zero when a bound is missed |
| `python3 model/check_float.py --runs extremes --widen covariance:1` | the same for the runs named, with one quantity widened (covariance, floor, engine, inverse, weight or weights), or with `--set NAME=VALUE` on one constant; `--errors` adds the inverse's error by source |

Both are deterministic, because every case has a fixed seed. The cases take well under a minute together. The float check needs `numpy`, while the model and the generator need only the standard library.

## Vector files

Each case has three text files in `tests/cases/`. The first line of every file is a comment that starts with `#` and names the generating command, and a reader skips it. All numbers are plain hexadecimal without a prefix, so Verilog `$fscanf` with `%h` reads them.

`<case>.cfg` holds the AXI4-Lite writes in blocks, one block per slot:

```
slot 0
W 01c 00000000
W 800 0bc00800
W 804 000003f4
...
W 010 00020014
```

A line `slot N` starts block N, counting from 0. A line `W AAA DDDDDDDD` is a write of the 32-bit value D to the byte address A with all byte strobes set, and it must be answered OKAY. Within a block an optional LOAD write comes first, then the user-table writes (for each user, word 0 then word 1, each as its low half then its high half), and the SLOT write comes last. A block without a SLOT write arms no slot. LOAD is only written in block 0, because a later change could reach the covariances of the slot still running.

The writes of block 0 are applied before the first input beat is offered. Block N (N of 1 or more) follows at once when block N-1 has no SLOT write. Otherwise it is applied after the first beat of slot N-1 has been accepted, once a read of STATUS returns `user_free` = 1. The first beat of a slot may be offered at any time, and the design holds it until SLOT has been written.

`<case>.in` has one line per input beat, `U L DATA`. U is `s_axis_re_tuser[0]`, L is `s_axis_re_tlast` and DATA is the 32-digit `s_axis_re_tdata`. The slots follow each other in block order. A slot of P PRBs has 168 P beats and starts with U = 1.

`<case>.out` has one line per expected output beat, `L DATA`, with L the expected `m_axis_eq_tlast` and DATA the 16-digit `m_axis_eq_tdata`. The beats of all slots follow each other in order.

## Cases

| case | slots | PRBs | users | input beats | output beats | content |
|---|---|---|---|---|---|---|
| workload | 1 | 222 | 11 | 37,296 | 31,968 | every PRB scheduled, 22 full chunks and a 2-PRB last chunk, two interferers |
| idle | 1 | 10 | 2 | 1,680 | 1,440 | a 64-user table load without a slot, then a short slot with a new table |
| small | 1 | 32 | 12 | 5,376 | 4,608 | users of 1 and 2 PRBs, users across chunk edges, gaps, a 2-PRB last chunk |
| many | 1 | 148 | 64 | 24,864 | 21,312 | 64 users of 1 to 4 PRBs with gaps |
| empty | 2 | 20, 12 | 0, 1 | 5,376 | 4,608 | a slot without users, then one with a user |
| b2b | 4 | 24, 30, 12, 41 | 4, 4, 2, 6 | 17,976 | 15,408 | back-to-back slots, each with a new table |
| doppler | 1 | 60 | 6 | 10,080 | 8,640 | a frequency offset of alternating sign from chunk to chunk, up to 1,400 Hz |
| extremes | 9 | 20, 12, 10, 10, 10, 2, 10, 10, 10 | 2, 1, 1, 2, 1, 1, 1, 10, 10 | 15,792 | 13,536 | LOAD = 0, rank-one and rank-two covariances, full-scale, zero and all -32,768 inputs, a user received at about 2.5 LSB without noise, two slots of ten 1-PRB users, one with a saturating inverse diagonal and one whose inverse words depend on the imaginary part that real operations drop |
