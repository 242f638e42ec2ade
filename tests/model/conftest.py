import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

FIGURES = []


@pytest.fixture
def figure():
    return FIGURES.append


@pytest.fixture
def root():
    return ROOT


def pytest_terminal_summary(terminalreporter):
    if FIGURES:
        terminalreporter.section("model figures")
        for line in FIGURES:
            terminalreporter.write_line(line)
