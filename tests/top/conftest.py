import os
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bench  # noqa: E402
import runner  # noqa: E402

# simulations run side by side, at most three unless NPB_TOP_JOBS says otherwise
JOBS = int(os.environ.get("NPB_TOP_JOBS", "3"))


class Pool:
    def __init__(self, wanted):
        self.executor = ThreadPoolExecutor(max_workers=JOBS)
        self.builds = {}
        for variant in dict.fromkeys(variant for _, variant in wanted):
            try:
                bench.binary(variant)
            except bench.BenchError as error:
                self.builds[variant] = str(error)
        self.futures = {key: self.executor.submit(runner.run, *key) for key in wanted
                        if key[1] not in self.builds}

    def result(self, name, variant):
        if variant in self.builds:
            return [self.builds[variant]], {}
        return self.futures[(name, variant)].result()


@pytest.fixture(scope="session")
def top_pool(request):
    wanted = [(item.callspec.params["name"], item.callspec.params["variant"]) for item in request.session.items
              if hasattr(item, "callspec") and "name" in item.callspec.params]
    pool = Pool(wanted)
    yield pool
    pool.executor.shutdown(wait=True)
