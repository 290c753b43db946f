#!/usr/bin/env python3
"""Checks trigger_model against the project model on pulses made from ADC codes."""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))
sys.path.insert(0, str(HERE))
from awash_model import core
from awash_model.params import Params
import trigger_model as tm
rng = np.random.default_rng(7)
n = 3000
adc = np.clip(200 + rng.normal(0, 3, (n, 20)).astype(np.int64), 0, 4095)
for c in range(20):
    for k in rng.choice(np.arange(3, n - 3), 150, replace=False):
        amp = int(np.exp(rng.uniform(2, 8.3)))
        shape = rng.choice([0, 1, 2])
        pulse = ([0.1, 0.6, 1.0, 0.7, 0.4], [0, 0, 1.0, 0.05, 0], [0.05, 0.35, 0.9, 1.0, 0.55])[shape]
        for j, f in enumerate(pulse):
            adc[k - 2 + j, c] = min(4095, adc[k - 2 + j, c] + int(f * amp))
        # a late pulse with a clipped sample after it, which only the window of N+1 reaches
        if shape == 2:
            adc[k + 3, c] = 4095
p = Params()
p.gain = rng.integers(2000, 9000, 20)
codes = rng.integers(0, 7, (n, 18))
valid = rng.random((n, 6)) < 0.9
r = core.run(adc, params=p, halo_codes=codes, halo_valid=valid)
link_of_code = core.HALO_LINK_OF_CODE
pn = p.normalized()
pc = {k: np.repeat(np.asarray(getattr(pn, m))[None], n, axis=0) for k, m in
      [("gain", "gain"), ("ratio", "shape_ratio"), ("halo_value", "halo_value")]}
for k in ("sat_energy", "cand_threshold", "early_bin", "late_bin", "veto_threshold", "iso_ratio"):
    pc[k] = np.full(n, int(getattr(pn, k)))
ecal, bins, spike = tm.calibrate(r.e, r.et, r.ed, r.satw, pc)
cand = tm.select(r.e, ecal, bins, spike, r.satw, pc)
vetoed = tm.veto(cand, ecal, codes, valid[:, link_of_code], pc)
words = tm.trigger_word(cand, vetoed)
inner = slice(2, n - 2)
failed = False
for name, a, b in [("ecal", ecal, r.ecal), ("bin", bins, r.bin), ("spike", spike, r.spike), ("sel", cand["sel"], r.sel),
                   ("veto", vetoed, r.veto), ("late", cand["late"], r.late), ("word", words, r.trigger_word.astype(np.int64))]:
    bad = int(np.sum(a[inner] != b[inner]))
    failed |= bad > 0
    print(name, "mismatches", bad, "of", a[inner].size)
# early candidates whose window saturation differs between N and N+1
satw_next = np.concatenate([r.satw[1:], np.zeros((1, 20), dtype=bool)])
split = int(np.sum(r.sel & r.early & (r.satw != satw_next)))
print("selected", int(r.sel.sum()), "vetoed", int(r.veto.sum()), "late", int(r.late.sum()), "early split saturation", split)
if failed or r.sel.sum() == 0 or r.veto.sum() == 0 or r.late.sum() == 0 or split == 0:
    sys.exit("FAIL")
print("PASS")
