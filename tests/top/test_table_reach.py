import pytest

import ipaddress

import table_reach
from cases_table import LAYOUTS, SPARE, TABLE_CASES, buckets_of, placed
from stimulus import Case
from npbmodel.hashing import alternate_bucket, key_mix, key_unmix
from npbmodel.table import CHURN_OPTIONS

# one key of each case moved so that the case no longer reaches its events
PLANTED = {
    "hit_move_home": ("guest", (SPARE + 30, 201500)),
    "insert_guest_move": ("guest", (SPARE + 30, 203500)),
    "insert_guest_drop": ("resident", (SPARE + 30, SPARE + 31)),
    "guest_removal": ("guest", (SPARE + 30, 160)),
    "two_relocations": ("other1", (208600, 207500)),
    "stash_return": ("home1", (209000, SPARE + 30)),
}


def build(name, variant="4x4", layout=None):
    case = Case(name, variant)
    if layout is None:
        TABLE_CASES[name](case)
    else:
        TABLE_CASES[name](case, layout=layout)
    return case


@pytest.mark.parametrize("name", sorted(LAYOUTS))
def test_keys_in_their_buckets(name):
    layout = LAYOUTS[name]
    for key_name, (address, teid) in placed(layout).items():
        key = int(ipaddress.IPv4Address(address)), teid
        primary, tag = buckets_of(key)
        assert (primary, alternate_bucket(primary, tag)) == layout[key_name], key_name
        assert key_unmix(key_mix(*key)) == key


@pytest.mark.parametrize("variant", ["4x4", "2x6"])
@pytest.mark.parametrize("name", sorted(TABLE_CASES))
def test_stimulus_reaches_events(name, variant):
    case = build(name, variant)
    events = table_reach.reach(table_reach.stimulus_traces(case), CHURN_OPTIONS)
    assert not table_reach.shortfall(case.table_events, events), dict(events)


@pytest.mark.parametrize("name", sorted(PLANTED))
def test_planted_key_is_caught(name):
    key_name, placement = PLANTED[name]
    layout = dict(LAYOUTS[name], **{key_name: placement})
    case = build(name, layout=layout)
    events = table_reach.reach(table_reach.stimulus_traces(case), CHURN_OPTIONS)
    assert table_reach.shortfall(case.table_events, events)
