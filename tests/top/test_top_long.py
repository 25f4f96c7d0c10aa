import pytest

import cases
import table_reach


def parameters():
    for variant in cases.VARIANTS:
        for name in cases.LONG_CASES:
            reason = cases.make(name, variant).xfail
            marks = [pytest.mark.xfail(reason=reason, strict=True)] if reason else []
            yield pytest.param(name, variant, marks=marks, id=f"{name}-{variant}")


@pytest.mark.parametrize("name,variant", list(parameters()))
def test_long_case(top_pool, name, variant):
    problems, info = top_pool.result(name, variant)
    problems = problems + table_reach.problems(name, variant)
    assert not problems, "\n".join(problems[:40])
