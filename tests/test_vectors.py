import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402


def differences(generated, committed):
    """Files that are missing on either side or differ, as paths relative to the cases folder."""
    names = {"README.rst"}
    for folder in ("tile", "top"):
        for root in (generated, committed):
            names |= {f"{folder}/{path.name}" for path in (root / folder).glob("*.hex")}
    found = []
    for name in sorted(names):
        new = generated / name
        old = committed / name
        if not new.is_file() or not old.is_file() or new.read_bytes() != old.read_bytes():
            found.append(name)
    return found


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    gen_vectors.generate(out)
    return out


def test_committed_vectors_are_current(generated):
    assert differences(generated, CASES) == []


def test_stale_file_is_found(generated, tmp_path):
    stale = tmp_path / "cases"
    shutil.copytree(generated, stale)
    shutil.copy(CASES / "top" / "stale" / "rank1.grp.hex", stale / "top" / "rank1.grp.hex")
    (stale / "tile" / "random.n.hex").unlink()
    assert differences(generated, stale) == ["tile/random.n.hex", "top/rank1.grp.hex"]


def test_vector_sizes(generated):
    total = sum(path.stat().st_size for path in generated.rglob("*") if path.is_file())
    assert total < 2 * 1024 * 1024
