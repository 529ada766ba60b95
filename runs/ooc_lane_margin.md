# Lane and buffer reader margins with the ports registered

The lane (`ovf_lane` with its crossbar, bit realigner, offset calculator, splitter and predicate unit) and the buffer reader (`ovf_buffer_reader`) are each timed alone with a register on every port, against 166.7 MHz, a third above the 125 MHz core clock. Every figure below is nextpnr's final post-route figure from `flow/ooc_all.sh`, run as `SEED=n OOC_JOBS=1 flow/ooc_all.sh build/oocN lane buffer_reader` for seeds 1, 2 and 3 side by side, one core each, on a machine shared with a place-and-route run. Before this change both units were timed at commit 558574f, which gave the same figures as those recorded at c0d6408. After it both were timed at commit 1fc67ad.

## Lane

On seeds 2 and 3 the worst path was the pairing handshake. It starts at the level of the bit realigner's output queue, passes the splitter's decision to pop its record queue (`pair`) and ends at the clock enable of the crossbar queue's second entry, five LUT levels with 80% of the delay in routing (seed 3 before):

```
clk-to-q  0.40  0.40  unit.realign.queue.count_TRELLIS_FF_Q.Q
logic     0.18  2.93  unit.splitter.meta_queue.pop_LUT4_Z.F
logic     0.18  3.85  unit.xbar.next_queued_LUT4_Z_1_C_LUT4_Z.F
routing   1.79  6.71  net unit.xbar.next_queued_LUT4_Z_1_C_LUT4_C_Z
setup     0.00  6.71  unit.xbar.queue.entry1_TRELLIS_FF_Q_3.CE
1.30 ns logic, 5.41 ns routing
```

The queue loaded its head register from the second entry on every pop, and the crossbar pushed into a full queue in a cycle that popped it, so `pair` reached the enables of all 154 payload flip-flops of the crossbar queue through the decode of its level. `ovf_xbar_queue` now writes each entry in place at a write slot and presents the entry at its read slot, so a pop only steps the read slot and the level. The crossbar holds its staged beat while the queue is full, even in a cycle that takes a beat out. The stage and the queue still hold three beats, the space flag is counted from their sum, which the move between them leaves unchanged, and the queue never empties while the stage is full. The crossbar's output, valid flag and space flag are therefore the same cycle for cycle. The bit realigner uses the same queue with three entries. A simulation check in the queue flags a push into a full queue.

After the change no lane path passes the handshake. The worst paths are the crossbar's plan sum into its grant count on seed 1 (5.78 ns, 70% routing), the predicate's row result on seed 2 (5.69 ns, 74%) and the offset calculator's end compare on seed 3 (5.56 ns, 61%).

## Buffer reader

On seed 3 the worst path ran from the end word through the 27-bit distance to the read position and four LUT levels of its OR groups into `rob.left_3` (6.17 ns, 64% routing). The logic needs three levels, because each flag depends on about 30 inputs. The reorder buffer now ORs the distance in six fixed groups of four bits. The four early groups form one term, and the two groups at the end of the carry chain are joined with the low-bit terms of each flag, so no flag waits on more than two OR levels behind the subtraction. Keep attributes hold that shape, because without them the mapper stacked four LUTs behind the chain. The flags are the same function as before.

```
clk-to-q  0.40  0.40  unit.rob.position_TRELLIS_FF_Q_8.Q
logic     0.33  2.68  unit.rob.behind_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_CCU2C_S1$CCU2_COMB0.F
logic     0.18  3.66  unit.rob.far_group_LUT4_Z.F
logic     0.18  4.61  unit.rob.far_late_LUT4_Z_D_LUT4_Z.F
setup     0.00  5.64  unit.rob.left_3_TRELLIS_FF_Q.DI
2.18 ns logic, 3.47 ns routing
```

That is seed 2 after the change (61% routing). The same path is the worst on seed 1 at 5.27 ns (62%). On seed 3 the worst path is now a port path, from the port register of `chan_rst` through the abort term and the generator's start into the high bits of its pair count (`gen.high_due`, 5.84 ns, 68% routing). The same path led seed 2 before the change at 5.76 ns, and it was not worked on.

## Results

| Unit | Seed | LUT sites before | LUT sites after | Flip-flops before | Flip-flops after | Fmax before | Fmax after |
|---|---|---|---|---|---|---|---|
| lane | 1 | 4,038 | 4,030 | 4,756 | 4,765 | 168.8 MHz | 173.0 MHz |
| lane | 2 | 4,038 | 4,030 | 4,756 | 4,765 | 156.1 MHz (miss) | 175.9 MHz |
| lane | 3 | 4,038 | 4,030 | 4,756 | 4,765 | 149.1 MHz (miss) | 179.7 MHz |
| buffer reader | 1 | 634 | 635 | 742 | 742 | 176.4 MHz | 189.6 MHz |
| buffer reader | 2 | 634 | 635 | 742 | 742 | 173.8 MHz | 177.2 MHz |
| buffer reader | 3 | 634 | 635 | 742 | 742 | 162.0 MHz (miss) | 171.3 MHz |

LUT sites are the tool's `TRELLIS_COMB` and flip-flops its `TRELLIS_FF`, both with the timing wrapper (1,112 port bits for the lane, 385 for the reader) and without trimmed carry outputs. Before and after were run on seeds 1 to 3 each, and every seed now meets 166.7 MHz on both units.

## Checks

- `make cases` and `make lint` (clean) before each commit.
- `tests/run_unit.sh` for lane, reader, xbar and fetch_port passes at 1fc67ad, and every log is identical line for line to that of 558574f apart from the simulator's run-time lines. The lane's throughput checks keep one beat per cycle with the same cycle counts: int8 at 8.000 rows per cycle (545 cycles from start to done), int64 at 1.000 (1,057), strings of 0 to 4 bytes at 2.000 (1,069) and strings of 9 bytes and empty at 1.000 (2,092). The reader's rate scan reads 8,193 words in 8,214 cycles (0.9974 words per cycle), as before. The queue and the reorder buffer are in no other unit testbench.
- `TOP_PARTS=3 TOP_JOBS=3 tests/run_top.sh build/top ci` at 1fc67ad gave `top: PASS, ovf_top_tb: 51 of 51 cases passed, 0 of them known misses`.
- The reorder buffer of 1fc67ad was proved equal to that of 558574f by Yosys (`equiv_make`, `equiv_simple -seq 5`, `equiv_induct -seq 5`, `equiv_status -assert`, 1,967 of 1,967 cells proven), with each half's block RAM replaced by the same register stub on both sides, because the run with the memories mapped to flip-flops did not finish in 20 minutes. The same check found 3 unproven cells, among them `left_3`, on a copy that left the last group out of the late term.

## Planted fault

The full-queue check was planted against in a scratch copy of the tree, not committed, in which the crossbar pushes its staged beat whenever it holds one (`assign push = stage_valid;`). The crossbar testbench then stopped with:

```
[628000] %Error: ovf_xbar_queue.sv:59: Assertion failed in ovf_xbar_tb.dut.queue: ovf_xbar_queue: push into a full queue of 2 entries
FAIL xbar: exit status 1 (7 s)
```

## Not run or not checked

- The crossbar queue change was not proved equal by Yosys, because the payload sits in other registers than before. Its equality at the ports rests on the argument above, the identical unit logs and the top-level ci form.
- The reorder buffer's fix depends on the keep attributes steering the mapper. A Yosys version that maps around them could bring back the fourth level.
- The buffer reader keeps 4.6 MHz on seed 3, where the port path from `chan_rst` into the generator now leads. Seeds 4 and above were not run.
- No full place and route, rate run, coverage run, netlist smoke test or four-state run was made. Icarus compiles the changed queue with a warning that `$error` in an `always_ff` block cannot be synthesized, as it does for the splitter's queue.
