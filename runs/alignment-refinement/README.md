# Delay and image fitted again after the first tables

Commit 5739204 code with the refinement added as an option (committed in
72f10bb as the default): `flagtail_model loop --taps 3 --blocks 60` on the
three carrier sets, without and with `--refine-after 4`.

## Cause

The first alignment fits the fine delay and the image with unity tables,
while the amplifier distorts at -24 dB. With only two symbols per carrier
in a capture, that distortion leaves the image fit of path 1 about 0.008
off, and the observation residual stays near -44 dB (spread) and -48 dB
(adjacent) while the true NMSE is lower. On adjacent carriers the loop then
chases the observation error and single blocks of path 1 fell to -40.6 dB.
The restart run (`runs/crossing-restart`) had shown the residual of path 1
dropping to -55 dB when the fits were made again with converged tables.

## Fix

Before block 4 the firmware fits the fine delay and the image again, each
over 32 captures, and keeps the gain target.

| Set, both paths | Final NMSE (dB), without / with | Worst block from 6 (dB), without / with | Mean residual (dB), without / with |
|---|---|---|---|
| Adjacent | -60.5, -62.4 / -67.2, -65.1 | -46.7, -40.6 / -45.6, -48.5 | -48.4, -47.9 / -59.8, -59.9 |
| Spread | -48.2, -48.6 / -48.7, -48.5 | -46.2, -44.7 / -45.6, -46.1 | -51.2, -43.9 / -56.0, -55.8 |
| Clustered | -53.8, -53.5 / -53.6, -53.4 | -51.4, -52.0 / -51.7, -51.5 | -59.5, -59.6 / -59.6, -59.7 |

## Not checked

Only three taps and one seed were compared. The refinement runs once, and
no later drift of the image was modelled, so whether it should repeat is
open. Its firmware time, about 0.8 s, is an estimate.
