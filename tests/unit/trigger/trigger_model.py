"""Calibration, crossing selection, veto and trigger word from filter outputs.

Integer arithmetic as in the data formats document. The crossing axis is the
first one; crossing -1 reads as zero energy and not selected.
"""

import numpy as np

ROWS, COLS, CHANNELS, HALO_CODES = 4, 5, 20, 18
TRIG_IDLE = (0xFFFFF << 15) | 1
TRIG_MARKER = (0xFFFFF << 15) | 2


def neighbors():
    table = np.zeros((CHANNELS, 4), dtype=np.int64)
    for row in range(ROWS):
        for col in range(COLS):
            i = row * COLS + col
            table[i] = (
                i - COLS if row > 0 else 20 + col,
                i + COLS if row < ROWS - 1 else 25 + col,
                i - 1 if col > 0 else 30 + row,
                i + 1 if col < COLS - 1 else 34 + row,
            )
    return table


NEIGHBORS = neighbors()


def calibrate(e, et, ed, satw, p):
    """p holds per-crossing arrays: gain [N,20], ratio [N,16], sat_energy [N]."""
    positive = e > 0
    ecal = np.where(positive, np.minimum(4095, (p["gain"] * e) >> 12), 0)
    ecal = np.where(satw, p["sat_energy"][:, None], ecal)
    q = np.minimum(7, (8 * np.abs(et)) // np.where(positive, e, 1))
    bins = np.where(positive, np.where(et >= 0, 8 + q, 7 - q), 8)
    ratio = np.take_along_axis(p["ratio"], bins, axis=1)
    spike = positive & (ed * 4096 > ratio * e)
    return ecal, bins, spike


def select(e, ecal, bins, spike, satw, p):
    n = e.shape[0]
    zero = np.zeros((1, CHANNELS), dtype=np.int64)
    e_prev = np.concatenate([zero, e[:-1]])
    e_next = np.concatenate([e[1:], zero])
    ec_next = np.concatenate([ecal[1:], zero])
    bin_next = np.concatenate([bins[1:], zero + 8])
    early = (e < e_next) & (bin_next < p["early_bin"][:, None])
    energy = np.where(early, ec_next, ecal)
    satw_next = np.concatenate([satw[1:], zero])
    cand_sat = np.where(early, satw_next, satw).astype(bool)
    base = (e > e_prev) & ((e >= e_next) | early) & (energy >= p["cand_threshold"][:, None])
    sel = base.copy()
    for k in range(1, n):
        sel[k] &= ~(sel[k - 1] & early[k - 1])
    late = sel & ~spike & ~cand_sat & (bins >= p["late_bin"][:, None])
    cand = {
        "sel": sel, "spike": sel & spike, "sat": sel & cand_sat, "late": late,
        "bin": np.where(sel, bins, 0), "energy": np.where(sel, energy, 0),
    }
    return cand


def veto(cand, ecal, halo_code, halo_valid, p):
    values = np.take_along_axis(p["halo_value"], halo_code, axis=1)
    halo_energy = np.where(halo_valid, values, 0)
    energy_all = np.concatenate([ecal, halo_energy], axis=1)
    total = np.sum(energy_all[:, NEIGHBORS], axis=-1)
    isolated = 16 * total <= p["iso_ratio"][:, None] * cand["energy"]
    shape = cand["spike"] | cand["sat"]
    vetoed = cand["sel"] & (cand["energy"] >= p["veto_threshold"][:, None]) & shape & isolated
    return vetoed


def trigger_word(cand, vetoed):
    trig = np.where(cand["sel"] & ~vetoed, cand["energy"], 0)
    tile = np.minimum(32767, trig.sum(axis=1))
    bits = np.sum(vetoed.astype(np.int64) << np.arange(CHANNELS, dtype=np.int64), axis=1)
    late = np.any(cand["late"] & ~vetoed, axis=1).astype(np.int64)
    return tile | (bits << 15) | (late << 35)
