import pytest
import numpy as np

from tilecase import codes, plain, run

# with no Et every bin is 8, so early_bin 9 makes every rise an early case and early_bin 8 none
EARLY = 9
NEVER = 8


def trace(samples, channel=0, **changes):
    adc = codes(len(samples) + 6, {(3 + k, channel): value for k, value in enumerate(samples)})
    result = run(adc, plain(**changes))
    span = slice(3, 3 + len(samples))
    return (result.sel[span, channel].tolist(), result.cand_energy[span, channel].tolist(),
            result.early[span, channel].tolist())


def test_local_maximum_is_selected():
    sel, energy, early = trace([0, 10, 30, 20, 0], early_bin=NEVER)
    assert sel == [False, False, True, False, False]
    assert energy == [0, 0, 30, 0, 0]
    assert early == [False] * 5


def test_rise_must_be_strict():
    sel, energy, _ = trace([0, 30, 30, 0], early_bin=NEVER)
    assert sel == [False, True, False, False]
    assert energy == [0, 30, 0, 0]


def test_falling_and_flat_crossings_are_not_selected():
    sel, _, _ = trace([50, 40, 30, 30, 20, 0], early_bin=NEVER)
    assert sel == [True, False, False, False, False, False]


def test_early_case_selects_n_with_energy_of_n_plus_1():
    sel, energy, early = trace([0, 10, 30, 0], early_bin=EARLY)
    assert early == [True, True, False, False]
    assert sel == [False, True, False, False]
    assert energy == [0, 30, 0, 0]


def test_early_case_needs_bin_below_early_bin():
    sel, energy, early = trace([0, 10, 30, 0], early_bin=NEVER)
    assert early == [False] * 4
    assert sel == [False, False, True, False]
    assert energy == [0, 0, 30, 0]


def test_early_case_reads_the_bin_of_n_plus_1():
    # Et(N) = -s(N+1), so bin(N) is early while the pulse rises and bin(N+1) follows s(N+2)
    params = dict(coef_et=[0, 0, 0, -4096, 0], early_bin=5)
    adc = codes(12, {(3, 0): 10, (4, 0): 20})
    result = run(adc, plain(**params))
    assert result.bin[3, 0] == 0 and result.bin[4, 0] == 8
    assert result.sel[:, 0].tolist() == [n == 4 for n in range(12)]

    adc = codes(12, {(3, 0): 10, (4, 0): 20, (5, 0): 20})
    result = run(adc, plain(**params))
    assert result.bin[4, 0] == 0
    assert result.sel[:, 0].tolist() == [n == 3 for n in range(12)]
    assert result.cand_energy[3, 0] == 20


def test_crossing_after_an_early_selection_is_suppressed_in_a_chain():
    sel, energy, early = trace([0, 10, 20, 30, 0], early_bin=EARLY)
    assert early == [True, True, True, False, False]
    assert sel == [False, True, False, True, False]
    assert energy == [0, 20, 0, 30, 0]


def test_early_case_without_selection_does_not_suppress():
    sel, energy, early = trace([0, 5, 5, 5, 20, 0], early_bin=EARLY, cand_threshold=6)
    assert early[3] and not sel[3]
    assert sel == [False, False, False, False, True, False]
    assert energy[4] == 20


def test_candidate_threshold_is_inclusive():
    assert trace([0, 30, 0], cand_threshold=30, early_bin=NEVER)[0] == [False, True, False]
    assert trace([0, 29, 0], cand_threshold=30, early_bin=NEVER)[0] == [False, False, False]


def test_candidate_threshold_applies_to_the_selected_energy():
    sel, energy, _ = trace([0, 5, 30, 0], cand_threshold=30, early_bin=EARLY)
    assert sel == [False, True, False, False] and energy[1] == 30
    sel, _, early = trace([0, 5, 30, 0], cand_threshold=31, early_bin=EARLY)
    assert early[1] and sel == [False] * 4


def test_selected_energy_is_calibrated_energy_of_n_plus_1():
    sel, energy, _ = trace([0, 10, 30, 0], early_bin=EARLY, gain=8192)
    assert sel[1] and energy[1] == 60


def test_candidate_keeps_bin_of_n_in_the_early_case():
    # Et(N) = s(N-2): bin(N) is 15 while bin(N+1) is 8
    adc = codes(14, {(2, 0): 50, (4, 0): 10, (5, 0): 30})
    result = run(adc, plain(coef_et=[4096, 0, 0, 0, 0], early_bin=EARLY, late_bin=10))
    assert result.bin[4, 0] == 15 and result.bin[5, 0] == 8
    assert result.sel[4, 0] and result.early[4, 0] and not result.sel[5, 0]
    assert result.cand_energy[4, 0] == 30
    assert result.late[4, 0]


def test_channels_select_independently():
    adc = codes(10, {(4, 0): 10, (5, 0): 30, (4, 1): 30, (5, 1): 10})
    result = run(adc, plain(early_bin=EARLY))
    assert np.nonzero(result.sel[:, 0])[0].tolist() == [4]
    assert np.nonzero(result.sel[:, 1])[0].tolist() == [4]
    assert result.cand_energy[4].tolist()[:2] == [30, 30]
    assert not result.sel[:, 2:].any()


def test_early_candidate_carries_window_saturation_of_n_plus_1():
    # only the window of N+1 reaches the clipped sample at N+3, so the candidate takes
    # sat_energy through Ec(N+1) and with it satw(N+1), which makes it a veto candidate
    adc = codes(14, {(4, 0): 10, (5, 0): 30, (7, 0): 2900})
    params = plain(sat_code=3000, sat_energy=500, early_bin=EARLY, late_bin=8, veto_threshold=80,
                   coef_ed=[0, 0, 0, 0, 0])
    result = run(adc, params)
    assert result.satw[:, 0].tolist() == [5 <= n <= 9 for n in range(14)]
    assert result.sel[4, 0] and result.early[4, 0]
    assert result.cand_energy[4, 0] == 500
    assert result.veto[4, 0] and not result.late[4, 0]


@pytest.mark.xfail(strict=True, reason="known miss: a clipped flat top rises into N+1 with an early bin "
                   "and is placed one crossing early; barring the early case on a clipped window "
                   "loses deposits late by half a crossing")
def test_clipped_shower_keeps_its_crossing():
    adc = codes(14, {(4, 0): 200, (5, 0): 3000, (6, 0): 3000, (7, 0): 3000, (8, 0): 200})
    params = plain(sat_code=3000, sat_energy=500, early_bin=EARLY)
    result = run(adc, params)
    assert result.satw[5:9, 0].all()
    assert not result.early[:, 0].any()


def test_early_case_needs_a_strict_rise_to_n_plus_1():
    sel, energy, early = trace([0, 30, 30, 0], early_bin=EARLY)
    assert early == [True, False, False, False]
    assert sel == [False, True, False, False] and energy[1] == 30
