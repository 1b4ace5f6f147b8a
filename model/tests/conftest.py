"""Test setup for the scheduler model."""

import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL_DIR))


# Keep the pytest cache in the build area instead of the work tree.
@pytest.hookimpl(tryfirst=True)
def pytest_configure(config):
    build = MODEL_DIR.parent / "build" / "model"
    if build.is_dir() and hasattr(config, "_inicache"):
        config._inicache["cache_dir"] = str(build / "pytest_cache")
