import sys
sys.argv = ["table_costs.py", "--bits", "10", "--turnovers", "1", "--absent", "500"]
sys.path.insert(0, "model/tools")
import table_costs
import npbmodel.table as table_module
original = table_costs.shrink


# planted fault: the alternate bucket is not its own inverse, so a guest's primary is lost
def shrink(bits):
    original(bits)
    mask = (1 << bits) - 1
    step = table_module.alternate_bucket
    table_module.alternate_bucket = lambda bucket, tag: (bucket + (step(0, tag) or 1)) & mask


table_costs.shrink = shrink
sys.exit(table_costs.main())
