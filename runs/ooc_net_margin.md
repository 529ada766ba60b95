# Network block margin on core_clk

The network block (`ovf_net`) missed 166.7 MHz on core_clk when timed alone with its ports registered. At commit 558574f it reached 152.3, 159.7 and 165.9 MHz on seeds 1 to 3. Four RTL changes, each on the worst path of a seed, bring it to 176.4, 176.0 and 177.7 MHz on the same seeds. The ports of `ovf_net` and the frame outcomes are unchanged, and no multicycle or false path was added.

Every figure comes from `SEED=n OOC_JOBS=1 flow/ooc_all.sh build/<run>_n net`, with the three seeds run side by side on one core each, on a machine that a full place-and-route run shared. Paths are read from the `critical_paths` section of each seed's `report.json`, which holds the worst path of each clock pair only.

## Causes and fixes

At 558574f seed 1 failed in the port verdict. The rejected-frame counter of `ovf_udp_rx` was counted in P_DECIDE, so the LUT that combines `arp_ok`, `echo_ok` and `datagram_ok` also drove the enables of 32 counter flip-flops. The placer pulled it toward the counter, and the path to the port state crossed the die twice:

```
clk-to-q 0.40  0.40  unit.g_port[0].u_rx.echo_ok_TRELLIS_FF_Q.Q
route    2.20  3.61  unit.g_port[0].u_rx.datagram_ok_LUT4_C_D[2]  (73, 52)->(48, 37)
route    2.14  5.93  unit.g_port[0].u_rx.datagram_ok_LUT4_C_Z[2]  (48, 37)->(71, 51)
setup    0.00  6.57  unit.g_port[0].u_rx.state_TRELLIS_FF_Q.DI
6.57 ns, 5.45 ns routing (83%)
```

The count now follows a registered reject flag a cycle later. `rejected` is a status counter read over the register path, so the cycle is never seen.

Seeds 2 and 3 failed on the port reset. The MAC's `tx_ready` is `ready && !rst`, and the reply builder used it in its send decision and in the read enable of the port buffer, which fans out to the 64 read data flip-flops (6.26 ns on seed 2, 79% routing, five LUTs from `in_port_rst[1]` to `rd_data` CE). The reply builder now sends only into an empty output register (`load = !tx_valid`), so `tx_ready` only clears `tx_valid` and the read enable is formed from flip-flops. The MAC is never ready in the cycle after it takes a word, because it writes the upper half of the word in that cycle. A word sent a cycle after the take is therefore taken in exactly the same cycle as before, so no frame and no rate changes. A check in `ovf_udp_tx` reports a MAC that is ready right after a take.

With those two fixed, seed 2 failed on the receive ring's reset and flush logic, which synthesis folded into three chained LSR terms ahead of `frame_bad`, placed beside its counter far away (6.30 ns, 81% routing). Seed 3 failed on the body read of the ring, where `read_pointer != commit` fed the read pointer's enable through six LUTs (6.51 ns, 77% routing). The MAC now registers the three frame events once more beside its counters, with the counters' own reset, so the counts after any reset are the same as before. The ring keeps the pointer test in a flip-flop (`words_ahead`) that is exact in every cycle, because a commit always leaves `commit` ahead of `read_pointer`. A check in `ovf_rx_ring` compares it with the compare in every cycle.

The next round showed the new flag's own input (`read_pointer + 1 != commit`, 5.92 ns on seed 2) and the reply builder's frame word count, loaded from the reply fields through an adder into `words_left` (5.82 ns on seed 1). The ring now keeps `read_pointer + 1` in a register of its own (`read_next`, checked in simulation), and the builder counts the frame words a cycle before `words_left`, which is first read in T_SEND, six cycles later. That run moved seed 1 to the load port, where `wr_ready` reached the read counters through five LUTs, two of them the port reset (6.07 ns, 68% routing). The read counters need no reset, because they are loaded in L_IDLE and L_PLAN before any read, so they now sit in a process of their own.

## Results

| Seed | Commit | LUT sites | Flip-flops | core_clk | rgmii_rxc[0] | rgmii_rxc[1] | Result |
|---|---|---|---|---|---|---|---|
| 1 | 558574f | 6,809 | 6,994 | 152.3 MHz | 181.5 MHz | 225.0 MHz | FAIL |
| 2 | 558574f | 6,809 | 6,994 | 159.7 MHz | 224.9 MHz | 224.3 MHz | FAIL |
| 3 | 558574f | 6,809 | 6,994 | 165.9 MHz | 213.4 MHz | 205.8 MHz | FAIL |
| 1 | c5a8baf | 6,829 | 7,042 | 176.4 MHz | 215.2 MHz | 226.0 MHz | PASS |
| 2 | c5a8baf | 6,829 | 7,042 | 176.0 MHz | 220.0 MHz | 212.9 MHz | PASS |
| 3 | c5a8baf | 6,829 | 7,042 | 177.7 MHz | 211.4 MHz | 222.6 MHz | PASS |

LUT sites are `TRELLIS_COMB` and flip-flops `TRELLIS_FF` of the nextpnr report, both with the timing wrapper, whose 1,572 port bits are among the flip-flops. The block grew by 20 LUT sites and 48 flip-flops. The targets are 166.7 MHz on every clock.

core_clk per run, seeds 1 to 3, each run with the changes of the runs before it:

| Run | Change | core_clk (MHz) |
|---|---|---|
| base | commit 558574f | 152.3, 159.7, 165.9 |
| 1 | send into an empty output register, rejected count a cycle late (e1a0fda) | 172.4, 158.8, 153.5 |
| 2 | exact `words_ahead`, frame events registered beside the counters (b6ba433) | 171.9, 168.9, 174.2 |
| 3 | `read_next` register, frame words counted a cycle ahead (655efec) | 164.9, 186.3, 180.7 |
| 4 | load port read counters without the reset (c5a8baf) | 176.4, 176.0, 177.7 |

The worst core_clk paths of run 4 keep about 0.3 ns of slack. On seeds 2 and 3 it is the load port's read enable, from `channel` through `wr_ready[channel]` and the pipeline advance into the port buffer's read enable (5.68 ns, 77% routing). On seed 1 it is the request check of `ovf_udp_rx` in P_DECIDE, from `req_arg` through the opcode case into `req_bad` (5.67 ns, 74% routing).

## Checks

- `make cases`, then `make lint` before each commit, clean.
- `tests/run_unit.sh build/unit mac rx_ring fetch_port load_stage` passed after run 2 and after run 4 (mac 175 checks). No other unit testbench includes a file of `rtl/net`.
- `TOP_PARTS=3 tests/run_top.sh build/top ci` passed 51 of 51 cases at b6ba433 (after run 2) and at c5a8baf, with no line from the new checks.
- Each new check was seen to fire on a fault planted in a scratch copy, not committed:

| Check | Plant | Run | Printed |
|---|---|---|---|
| `words_ahead` against the compare | a commit loads `words_ahead` from the old compare instead of 1 | rx_ring testbench | `ovf_rx_ring: words_ahead 0 with read pointer 0 and commit 172` |
| `read_next` against `read_pointer + 1` | `read_next` reset to 2 | rx_ring testbench | `ovf_rx_ring: read_next 2 with read pointer 0` |
| MAC not ready after a take | `ovf_rgmii_tx` stays ready after taking a word | top-level case `startup` | `ovf_udp_tx: MAC ready in the cycle after it took a word` (92 error lines, run failed) |

## Not run

Seeds above 3, hold analysis and the whole design's synthesis and place and route were not run, so the effect on the full netlist is not measured. The report gives only the worst path of each clock, so no other path is known to be within a given slack. The full top-level form, the four-state run and the netlist smoke test were not run.
