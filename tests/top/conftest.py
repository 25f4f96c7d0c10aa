import os
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bench  # noqa: E402
import cases  # noqa: E402
import runner  # noqa: E402

# simulations run side by side, at most three unless NPB_TOP_JOBS says otherwise
JOBS = int(os.environ.get("NPB_TOP_JOBS", "3"))


class Pool:
    def __init__(self, wanted):
        self.executor = ThreadPoolExecutor(max_workers=JOBS)
        self.builds = {}
        variants = list(dict.fromkeys(variant for _, variant in wanted))
        # the variants are built side by side before any case starts
        with ThreadPoolExecutor(max_workers=max(1, len(variants))) as builders:
            for variant, error in zip(variants, builders.map(self.build, variants)):
                if error:
                    self.builds[variant] = error
        self.futures = {key: self.executor.submit(runner.run, *key, limit_seconds=self.limit(key[0]))
                        for key in wanted if key[1] not in self.builds}

    @staticmethod
    def limit(name):
        return runner.LONG_WALL_SECONDS if name in cases.LONG_CASES else runner.WALL_SECONDS

    @staticmethod
    def build(variant):
        try:
            bench.binary(variant)
        except bench.BenchError as error:
            return str(error)
        return None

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
