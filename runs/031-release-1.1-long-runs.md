# Run 031: full-length runs of release 1.1

`make long-runs` on 5d2d660 (RTL of dc685ab), Verilator 5.046, the three
cases side by side on a machine shared with other runs. Each runs the whole
design at bit level, the LVDS lanes at 368.64 Mb/s included, against the
model, as in `runs/009` to `runs/011`. The three cases are the eight-lane
ones, with 96-tap lists. The whole run took 53 min 35 s.

| Case | What it shows | Result | Checks | Wall time |
|---|---|---|---|---|
| `long_capture` | 12 streams of 1,864,134 samples (121.4 ms) captured into the rank | pass, 8,388,603 words accepted, overflow clear (status `0x44`), capture FIFO peak 12 of 2,048 words, 81,920 words read back exact | 139,451,481 | 3,054 s |
| `long_lists` | sixteen ports through full 96-tap lists with swaps and relocks | pass on the second pass, with the reference taken from the applied live flags | 1,991,173 | 131 s |
| `long_relock` | ten clock stops of 184 us to 10.2 ms on both groups | pass, live again 168.0 to 185.4 us after the clock returns, 169.0 to 186.5 us at the outputs, against 1 ms | 4,090,571 | 216 s |

Latency is 154 core cycles on all sixteen outputs in all three. The figures
repeat those of `runs/009` to `runs/011`, which ran on the release 1.0 RTL.

```
  capture: host line 595 done, t0 7471 (chassis index 7471), 12 streams of 1864134 samples, 8388603 words, status 00000044
  capture: host line 603 offload of 16384 words from word 8372219, 16384 received, 0 wrong, end status 00
  139451481 passed, 0 failed
  long_capture: pass in 3054 s, exit code 0
  live: group B clock back at 8361.550 us, live from index 128004 168.0 us later, at the outputs 169.0 us later
  long_relock: pass in 216 s, exit code 0
  long_lists: reference from the applied flags, group A down on 8295 and group B on 5574 checked indices
  1991173 passed, 0 failed
```

The first pass of `long_lists` fails by design: it only records the live
flags, and its checks use the model without the drops.

## Not checked

The whole rank is not read back: 81,920 words at the start, the bank
boundaries and the end (README, known issues).
