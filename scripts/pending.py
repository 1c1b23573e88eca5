"""Own keys of signoff/pending: rows whose key has no colon belong to the project's scripts."""

from pathlib import Path

PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def own_rows(path=PENDING):
    """Key and reason of every row that the project's own checks answer for."""
    if not Path(path).is_file():
        raise SystemExit(f"pending: no list at {path}")
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def verdict(key, passed, rows):
    """PASS, FAIL, OPEN (failed and listed) or STALE (listed but passed, so the row must go)."""
    if key not in rows:
        return "PASS" if passed else "FAIL"
    return "STALE" if passed else "OPEN"
