import filecmp
import os
import re

import pytest

import generate_cases
from sugarbird_model import (CLUSTERS, RESULT_BEATS, ROWS, SAMPLE_BEATS, expected_results, kept_elements,
                             read_case, split_elements)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases")
NAMES = [make.__name__ for make in generate_cases.CASES]


def case_files(folder):
    return sorted(name for name in os.listdir(folder) if name.endswith(".hex"))


def hex_lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return handle.read().splitlines()


def test_case_folders_present():
    folders = {name for name in os.listdir(CASES_DIR) if os.path.isdir(os.path.join(CASES_DIR, name))}
    assert set(NAMES) <= folders


def test_regeneration_is_identical(tmp_path):
    assert generate_cases.main(["--out", str(tmp_path), "--quiet"]) == 0
    for name in NAMES:
        committed = os.path.join(CASES_DIR, name)
        fresh = os.path.join(tmp_path, name)
        assert case_files(committed) == case_files(fresh), name
        match, mismatch, errors = filecmp.cmpfiles(committed, fresh, case_files(fresh), shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)


@pytest.mark.parametrize("name", NAMES)
def test_results_match_model(name):
    case = read_case(os.path.join(CASES_DIR, name))
    assert case.res and expected_results(case) == case.res
    if case.settings_alt is not None or case.chn_alt is not None:
        assert expected_results(case, alt=True) == case.res_alt
        for index in range(0, len(case.res), RESULT_BEATS):
            assert case.res[index:index + RESULT_BEATS] != case.res_alt[index:index + RESULT_BEATS]
    else:
        assert case.res_alt is None


def check_updates(lines):
    blocks = set()
    update = []
    for line in lines:
        assert re.fullmatch(r"[0-9a-f]{35}", line), line
        beat = int(line, 16)
        update.append(beat)
        if beat >> 139:
            addresses = {(b >> 128) & 0x7FF for b in update}
            block = (update[0] >> 131) & 31
            assert len(update) == CLUSTERS * ROWS and len(addresses) == CLUSTERS * ROWS
            assert {(a >> 3) & 31 for a in addresses} == {block}
            blocks.add(block)
            update = []
    assert update == []
    return blocks


@pytest.mark.parametrize("name", NAMES)
def test_file_formats(name):
    folder = os.path.join(CASES_DIR, name)
    case = read_case(folder)
    files = case_files(folder)
    assert {"settings.hex", "chn.hex", "smp.hex", "res.hex", "count.hex"} <= set(files)

    for settings_file in ("settings.hex", "settings_alt.hex"):
        if settings_file in files:
            sigma2, mf_shift = hex_lines(folder, settings_file)
            assert re.fullmatch(r"[0-9a-f]{4}", sigma2) and re.fullmatch(r"[0-9a-f]{2}", mf_shift)
            assert int(mf_shift, 16) < 32

    blocks = check_updates(hex_lines(folder, "chn.hex"))
    counts = [len(hex_lines(folder, "chn.hex")), len(hex_lines(folder, "smp.hex")), len(hex_lines(folder, "res.hex"))]
    if "chn_alt.hex" in files:
        check_updates(hex_lines(folder, "chn_alt.hex"))
        counts.append(len(hex_lines(folder, "chn_alt.hex")))
    assert hex_lines(folder, "count.hex") == [f"{n:08x}" for n in counts]

    for stream in ("smp.hex", "res.hex", "res_alt.hex"):
        if stream in files:
            for line in hex_lines(folder, stream):
                assert re.fullmatch(r"[0-3][0-9a-f]{17}", line), (stream, line)

    elements = split_elements(case.smp)
    assert sum(e.length for e in elements) == len(case.smp)
    kept = kept_elements(case)
    assert all(e.block in blocks for e in kept)
    for results in (case.res, case.res_alt):
        if results is None:
            continue
        assert len(results) == RESULT_BEATS * len(kept)
        for index, beat in enumerate(results):
            assert (beat >> 64) & 31 == kept[index // RESULT_BEATS].block
            assert (beat >> 69) & 1 == (index % RESULT_BEATS == RESULT_BEATS - 1)


def test_readme_counts():
    with open(os.path.join(CASES_DIR, "README.rst")) as handle:
        text = handle.read()
    rows = re.findall(r"^   \* - ``(\w+)``\n((?:     - .*\n)+)", text, re.MULTILINE)
    table = {name: [cell.strip() for cell in cells.replace("     - ", "\n").split("\n") if cell.strip()]
             for name, cells in rows}
    assert sorted(table) == sorted(NAMES)
    for name in NAMES:
        counts = [int(line, 16) for line in hex_lines(os.path.join(CASES_DIR, name), "count.hex")]
        while len(counts) < 4:
            counts.append(0)
        kept = len(kept_elements(read_case(os.path.join(CASES_DIR, name))))
        assert table[name][:5] == [str(kept)] + [str(n) for n in counts], name
